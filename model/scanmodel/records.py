"""Record text for tests and cases, written by hand-rolled JSON so that we
control escapes, duplicate keys and odd numbers."""
import random


class Raw:
    def __init__(self, text):
        self.text = text.encode() if isinstance(text, str) else bytes(text)


class Obj:
    """Object as a list of (key, value) pairs, so keys may repeat."""

    def __init__(self, *pairs):
        self.pairs = list(pairs)


SHORT_ESCAPES = {'"': '\\"', "\\": "\\\\", "/": "\\/", "\b": "\\b", "\f": "\\f",
                 "\n": "\\n", "\r": "\\r", "\t": "\\t"}


def quote(text, escape_slash=False):
    out = ['"']
    for ch in text:
        if ch in SHORT_ESCAPES and (ch != "/" or escape_slash):
            out.append(SHORT_ESCAPES[ch])
        elif ord(ch) < 0x20:
            out.append(f"\\u{ord(ch):04x}")
        else:
            out.append(ch)
    out.append('"')
    return "".join(out).encode()


def dump(value, spaced=False, escape_slash=False):
    colon = b": " if spaced else b":"
    comma = b", " if spaced else b","

    def inner(value):
        if isinstance(value, Raw):
            return value.text
        if isinstance(value, Obj):
            return b"{" + comma.join(
                (k.text if isinstance(k, Raw) else quote(k, escape_slash)) + colon + inner(v)
                for k, v in value.pairs) + b"}"
        if isinstance(value, dict):
            return inner(Obj(*value.items()))
        if isinstance(value, list):
            return b"[" + comma.join(inner(v) for v in value) + b"]"
        if isinstance(value, str):
            return quote(value, escape_slash)
        if value is True:
            return b"true"
        if value is False:
            return b"false"
        if value is None:
            return b"null"
        return str(value).encode()

    return inner(value)


NAMES = ["Alexandra Smith", "Alan Turing", "Bob \"Bobby\" Jones", "Ali/Baba", "Zoe\\Lee",
         "Al", "Alice\tTab", "Mara {curly} [square]", "Ana", ""]
CITIES = ["Berlin", "Paris", "Berlin ", "berlin", "Ber\\lin", "Oslo \"North\""]
STATUSES = ["shipped", "pending", "ship", "shipped!", "cancelled"]


def order(rng):
    """A random order record in the shape the case queries read."""
    user = Obj(("name", rng.choice(NAMES)), ("city", rng.choice(CITIES)))
    if rng.random() < 0.5:
        user.pairs.append(("address", Obj(("city", rng.choice(CITIES)),
                                          ("zip", rng.randrange(10000, 99999)))))
    pairs = [
        ("id", rng.choice([rng.randrange(0, 1 << 20), -rng.randrange(1, 1000), (1 << 63) - 1,
                           -(1 << 63), Raw("1.5"), Raw("2e3"), Raw("9223372036854775808")])),
        ("user", user),
        ("status", rng.choice(STATUSES + [Raw("7"), None, True]))
        if rng.random() < 0.9 else ("state", "shipped"),
        ("amount", rng.choice([rng.randrange(0, 10000), Raw("+250"), Raw("0099"),
                               Raw("100.0"), "120"])),
        ("flags", Obj(("priority", rng.choice([True, False, None, 1])),
                      ("tags", ["a", "{", "]", "\\"]))),
        ("note", rng.choice([None, "", "fragile \"glass\"", ["x", {"status": "shipped"}]])),
    ]
    rng.shuffle(pairs)
    if rng.random() < 0.3:
        pairs.insert(rng.randrange(len(pairs) + 1),
                     ("items", [Obj(("sku", "x" * rng.randrange(1, 40)), ("qty", rng.randrange(9)))
                                for _ in range(rng.randrange(4))]))
    if rng.random() < 0.2:
        pairs.append(("status", "shipped"))
    if rng.random() < 0.1:
        pairs.insert(0, (Raw('"st\\u0061tus"'), "shipped"))
    return dump(Obj(*pairs), spaced=rng.random() < 0.3, escape_slash=rng.random() < 0.3)


ODD = [
    b"", b"   ", b"\t \r", b"{\"status\":\"shipped\"", b"{\"status\":\"shipped\"}}",
    b"[{\"status\":\"shipped\"}]", b"{\"status\":\"shipped\"} x", b"{\"status\":\"ship",
    b"  {\"status\":\"shipped\",\"amount\":300} \r", b"{\"a\":[}", b"x",
]


def stream(records):
    return b"".join(record + b"\n" for record in records)


def order_stream(seed, count, odd_rate=0.05):
    rng = random.Random(seed)
    records = []
    for _ in range(count):
        if rng.random() < odd_rate:
            records.append(rng.choice(ODD))
        else:
            records.append(order(rng))
    return records
