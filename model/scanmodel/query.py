"""Query descriptions and their register image.

Usage: python3 -m scanmodel.query <query.json>
"""
import json
import random
import sys
from dataclasses import dataclass, field

from .record import INT64_MAX, INT64_MIN, OPS

SLOTS = 18
MAX_PATHS = 16
MAX_LEVELS = 8
MAX_KEY = 32
MAX_PRODUCTS = 16
DICTIONARY = 128
BUCKETS = 64

DISPLACEMENT_BASE = 0x1000
SEED_ADDRESS = 0x1040
PATH_LENGTH_BASE = 0x1080
SLOT_BASE = 0x1200
PRODUCT_BASE = 0x1400
ENTRY_BASE = 0x2000


class QueryError(ValueError):
    pass


@dataclass
class Slot:
    op: str = "off"
    path: int = 0
    low: int = 0
    high: int = 0
    const: bytes = b""


@dataclass
class Product:
    care: int = 0
    invert: int = 0


@dataclass
class Query:
    query_id: int
    paths: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    products: list = field(default_factory=list)


def _key_bytes(key):
    return key.encode() if isinstance(key, str) else bytes(key)


def _mask(value):
    if isinstance(value, int):
        return value
    mask = 0
    for s in value:
        mask |= 1 << s
    return mask


def from_dict(description):
    """Query from a JSON-style description. Keys and constants are text or bytes,
    and masks are integers or lists of slot numbers."""
    paths = [[_key_bytes(k) for k in path] for path in description.get("paths", [])]
    slots = []
    for item in description.get("slots", []):
        slots.append(Slot(
            op=item.get("op", "off"),
            path=item.get("path", 0),
            low=item.get("low", 0),
            high=item.get("high", 0),
            const=_key_bytes(item.get("const", b"")),
        ))
    products = [Product(_mask(item.get("care", 0)), _mask(item.get("invert", 0)))
                for item in description.get("products", [])]
    query = Query(description.get("query_id", 0), paths, slots, products)
    validate(query)
    return query


def load(path):
    with open(path, encoding="utf-8") as handle:
        return from_dict(json.load(handle))


def validate(query):
    if not 0 <= query.query_id <= 15:
        raise QueryError(f"query ID {query.query_id} is outside 0 to 15")
    if len(query.paths) > MAX_PATHS:
        raise QueryError(f"{len(query.paths)} paths, at most {MAX_PATHS}")
    for p, path in enumerate(query.paths):
        if not 1 <= len(path) <= MAX_LEVELS:
            raise QueryError(f"path {p} has {len(path)} keys, 1 to {MAX_LEVELS} allowed")
        for key in path:
            if len(key) > MAX_KEY:
                raise QueryError(f"path {p} has a key of {len(key)} bytes, at most {MAX_KEY}")

    if len(query.slots) > SLOTS:
        raise QueryError(f"{len(query.slots)} comparator slots, at most {SLOTS}")
    for s, slot in enumerate(query.slots):
        if slot.op not in OPS:
            raise QueryError(f"slot {s} has unknown op {slot.op!r}")
        if slot.op != "off" and not 0 <= slot.path < len(query.paths):
            raise QueryError(f"slot {s} tests path {slot.path}, which is not defined")
        for name in ("low", "high"):
            if not INT64_MIN <= getattr(slot, name) <= INT64_MAX:
                raise QueryError(f"slot {s} {name} is outside the signed 64-bit range")
        if len(slot.const) > MAX_KEY:
            raise QueryError(f"slot {s} constant has {len(slot.const)} bytes, at most {MAX_KEY}")

    if len(query.products) > MAX_PRODUCTS:
        raise QueryError(f"{len(query.products)} products, at most {MAX_PRODUCTS}")
    for t, product in enumerate(query.products):
        for name in ("care", "invert"):
            if getattr(product, name) >> SLOTS:
                raise QueryError(f"product {t} {name} mask names a slot above {SLOTS - 1}")


def key_hash(seed, level, key):
    h = (seed ^ (level << 24)) & 0xFFFFFFFF
    for byte in key:
        h = (h + (h << 5) + byte) & 0xFFFFFFFF
    return h ^ (h >> 16)


def lookup_index(seed, displacement, level, key):
    f = key_hash(seed, level, key)
    return ((f >> 8) & 0x7F) ^ displacement[f & 0x3F]


def place(keys, seed):
    """Displacements that give each (level, key) its own index, or None."""
    buckets = [[] for _ in range(BUCKETS)]
    for level, key in keys:
        f = key_hash(seed, level, key)
        buckets[f & 0x3F].append((f >> 8) & 0x7F)

    displacement = [0] * BUCKETS
    used = [False] * DICTIONARY
    for bucket in sorted(range(BUCKETS), key=lambda b: -len(buckets[b])):
        bases = buckets[bucket]
        if not bases:
            break
        if len(set(bases)) != len(bases):
            return None
        # Try displacements from a bucket-dependent start, so that the tables
        # the testbench loads exercise the XOR and not only zeros.
        for step in range(DICTIONARY):
            d = (bucket * 37 + seed + step) & 0x7F
            if not any(used[base ^ d] for base in bases):
                displacement[bucket] = d
                for base in bases:
                    used[base ^ d] = True
                break
        else:
            return None
    return displacement


DEFAULT_SEED = 0x9E3779B9


def build_hash(keys, attempts=20000, start=DEFAULT_SEED):
    """Seed and displacement table for a list of distinct (level, key) pairs."""
    if len(keys) > DICTIONARY:
        raise QueryError(f"{len(keys)} dictionary entries, at most {DICTIONARY}")
    if len(set(keys)) != len(keys):
        raise QueryError("dictionary entries are not distinct")
    generator = random.Random(start)
    for attempt in range(attempts):
        seed = start if attempt == 0 else generator.getrandbits(32)
        displacement = place(keys, seed)
        if displacement is not None:
            return seed, displacement
    raise QueryError(f"no seed places all {len(keys)} dictionary entries after {attempts} attempts")


def dictionary(query):
    """Distinct (level, key) pairs in first-use order, with the mask of paths using each."""
    masks = {}
    for p, path in enumerate(query.paths):
        for level, key in enumerate(path, start=1):
            masks[(level, key)] = masks.get((level, key), 0) | (1 << p)
    return masks


def _pack_bytes(data):
    padded = bytes(data) + bytes(MAX_KEY - len(data))
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, MAX_KEY, 4)]


def image(query, attempts=20000):
    """Every shadow table word of a query, as a dict from address to data."""
    validate(query)
    words = {}
    masks = dictionary(query)
    keys = list(masks)
    seed, displacement = build_hash(keys, attempts)

    for b in range(BUCKETS):
        words[DISPLACEMENT_BASE + b] = displacement[b]
    words[SEED_ADDRESS] = seed
    for p in range(MAX_PATHS):
        words[PATH_LENGTH_BASE + p] = len(query.paths[p]) if p < len(query.paths) else 0

    for s in range(SLOTS):
        slot = query.slots[s] if s < len(query.slots) else Slot()
        base = SLOT_BASE + 16 * s
        const = bytes(slot.const)
        block = [0] * 16
        block[0] = OPS[slot.op] | (slot.path & 0xF) << 4 | len(const) << 8
        low = slot.low & 0xFFFFFFFFFFFFFFFF
        high = slot.high & 0xFFFFFFFFFFFFFFFF
        block[1:5] = [low & 0xFFFFFFFF, low >> 32, high & 0xFFFFFFFF, high >> 32]
        block[8:16] = _pack_bytes(const)
        for i, word in enumerate(block):
            words[base + i] = word

    for t in range(MAX_PRODUCTS):
        product = query.products[t] if t < len(query.products) else Product()
        words[PRODUCT_BASE + 2 * t] = product.care
        words[PRODUCT_BASE + 2 * t + 1] = product.invert

    entries = [None] * DICTIONARY
    for level, key in keys:
        entries[lookup_index(seed, displacement, level, key)] = (level, key)
    for i in range(DICTIONARY):
        block = [0] * 16
        if entries[i] is not None:
            level, key = entries[i]
            block[0] = 1 << 15 | level << 8 | len(key)
            block[1] = masks[(level, key)]
            block[8:16] = _pack_bytes(key)
        for j, word in enumerate(block):
            words[ENTRY_BASE + 16 * i + j] = word
    return words


def changes(old, new):
    """Writes that turn table contents old into new, by rising address."""
    return [(address, new[address]) for address in sorted(new)
            if old.get(address, 0) != new[address]]


def bursts(writes, words=None, join=0):
    """Group (address, data) writes into runs of consecutive addresses. With the
    full table image in words, runs up to join addresses apart are merged by
    writing the words between them again."""
    runs = []
    for address, data in writes:
        if runs:
            end = runs[-1][0] + len(runs[-1][1])
            if words is not None and end < address <= end + join:
                runs[-1][1].extend(words[a] for a in range(end, address))
                end = address
            if end == address:
                runs[-1][1].append(data)
                continue
        runs.append((address, [data]))
    return runs


def read_back(words):
    """Dictionary seen through the hash: (level, key) to (index, path mask)."""
    seed = words[SEED_ADDRESS]
    displacement = [words[DISPLACEMENT_BASE + b] & 0x7F for b in range(BUCKETS)]
    found = {}
    for i in range(DICTIONARY):
        head = words[ENTRY_BASE + 16 * i]
        if not head >> 15 & 1:
            continue
        level = head >> 8 & 0xF
        length = head & 0x3F
        packed = b"".join(words[ENTRY_BASE + 16 * i + 8 + j].to_bytes(4, "little") for j in range(8))
        key = packed[:length]
        if lookup_index(seed, displacement, level, key) != i:
            raise QueryError(f"entry {i} ({level}, {key!r}) is not where the hash points")
        found[(level, key)] = (i, words[ENTRY_BASE + 16 * i + 1])
    return found


def main(argv):
    if len(argv) != 1:
        print("usage: python3 -m scanmodel.query <query.json>")
        return 2
    try:
        words = image(load(argv[0]))
    except (OSError, ValueError) as error:
        print(f"query: {error}")
        return 1
    for address, data in sorted(words.items()):
        print(f"{address:04x} {data:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
