"""Case files for the top-level testbench.

Usage: python3 -m scanmodel.cases <case> <directory>
       python3 -m scanmodel.cases --list
"""
import os
import random
import re
import sys

from . import query as querymod
from . import records
from .record import evaluate
from .expect import (LossItem, OversizeItem, insert_reset, port_items, reset_window, switch_bound,
                     write_expect)
from .storage import split_stream, with_fate
from .switch import HEAD_BYTES

PORTS = 4
REGISTER_ID = 0x0000
REGISTER_VERSION = 0x0001
REGISTER_RESET = 0x0002
REGISTER_STATUS = 0x0003
REGISTER_REFUSED = 0x0005
REGISTER_SNAPSHOT = 0x0006
REGISTER_SLOTS = 0x0007
COUNTER_BASE = 0x0100
COMMIT_PENDING = 1 << 8
TRANSMIT_RESET = 1 << 5

COUNTER_OFFSETS = {"accepted": 1, "host_evaluate": 2, "rejected": 3, "oversize": 4, "lost": 5,
                   "frames": 6, "bytes": 9}
FRAME_ERRORS = 7

ORDERS = {
    "query_id": 1,
    "paths": [["status"], ["user", "name"], ["amount"], ["user", "address", "city"],
              ["flags", "priority"], ["note"], ["id"]],
    "slots": [
        {"op": "str_eq", "path": 0, "const": "shipped"},
        {"op": "str_prefix", "path": 1, "const": "Al"},
        {"op": "int_range", "path": 2, "low": 100, "high": 5000},
        {"op": "str_eq", "path": 3, "const": "Berlin"},
        {"op": "is_true", "path": 4},
        {"op": "is_null", "path": 5},
        {"op": "exists", "path": 6},
        {"op": "int_eq", "path": 6, "low": (1 << 63) - 1},
    ],
    "products": [
        {"care": [0, 2]},
        {"care": [1, 3, 5], "invert": [5]},
        {"care": [4, 7]},
    ],
}

PENDING = {
    "query_id": 2,
    "paths": [["status"], ["amount"], ["user", "city"], ["id"]],
    "slots": [
        {"op": "str_eq", "path": 0, "const": "pending"},
        {"op": "int_range", "path": 1, "low": -(1 << 63), "high": 999},
        {"op": "str_prefix", "path": 2, "const": "Ber"},
        {"op": "int_eq", "path": 3, "low": -(1 << 63)},
    ],
    "products": [
        {"care": [0, 1]},
        {"care": [2], "invert": [2]},
        {"care": [3]},
    ],
}

SHIPPED = {
    "query_id": 3,
    "paths": [["status"]],
    "slots": [{"op": "str_eq", "path": 0, "const": "shipped"}],
    "products": [{"care": [0]}],
}

# The third query of a switch case differs from the first only in its
# products, so its load into the bank that holds the first is one short write.
ORDERS_SHIPPED = dict(ORDERS, query_id=4, products=[{"care": [0]}, {"care": [4, 7]}])


# Queries whose slots 16 and 17 hold every comparator kind. Slots 0 to 3 gate
# one product each, so a record with one gate true is decided by one literal:
# slot 16 plain, slot 16 inverted, slot 17 plain or slot 17 inverted. Every
# query has the same paths and filler slots, so the next one loads in a few
# writes and its commit comes close to the frame it waits for.
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1
LONG_EQUAL = "0123456789abcdef/ABCDEFGHIJKLMNO"
LONG_PREFIX = "Zyxwvutsrqponmlkjihgfedcba987654"
GATES = ["g0", "g1", "g2", "g3"]
TESTED = ["n", "s", "b", "z"]
UPPER_PATHS = [[name] for name in GATES + TESTED]
UPPER_FILLERS = ([{"op": "int_eq", "path": 4, "low": 1000 + k} for k in range(3)]
                 + [{"op": "int_range", "path": 4, "low": 2000 + k, "high": 2000 + k} for k in range(3)]
                 + [{"op": "str_eq", "path": 5, "const": f"filler{k}"} for k in range(3)]
                 + [{"op": "str_prefix", "path": 5, "const": f"prefix{k}"} for k in range(3)])
UPPER_PRODUCTS = [{"care": [0, 16]}, {"care": [1, 16], "invert": [16]},
                  {"care": [2, 17]}, {"care": [3, 17], "invert": [17]}]


def upper_slots_query(query_id, first, second, fillers=UPPER_FILLERS, products=UPPER_PRODUCTS):
    slots = [{"op": "is_true", "path": g} for g in range(4)] + fillers + [first, second]
    return {"query_id": query_id, "paths": UPPER_PATHS, "slots": slots, "products": products}


def eighteen_slot_queries():
    return [
        upper_slots_query(5, {"op": "int_eq", "path": 4, "low": INT64_MIN},
                          {"op": "int_range", "path": 4, "low": -5, "high": INT64_MAX}),
        upper_slots_query(6, {"op": "str_eq", "path": 5, "const": LONG_EQUAL},
                          {"op": "str_prefix", "path": 5, "const": LONG_PREFIX}),
        upper_slots_query(7, {"op": "is_true", "path": 6}, {"op": "is_false", "path": 6}),
        upper_slots_query(8, {"op": "is_null", "path": 7}, {"op": "exists", "path": 7}),
        upper_slots_query(9, {"op": "int_eq", "path": 4, "low": INT64_MAX},
                          {"op": "int_range", "path": 4, "low": INT64_MIN, "high": -1}),
    ]


# Records on which the parser's event queue took an entry while full. <XX>
# stands for one raw byte, so the carriage returns, tabs and bytes above 0x7F
# stay where the records have them.
QUEUE_QUERY = {
    "query_id": 14,
    "paths": [["b", "Rhf HF"], ["b"], ["OpLho0"], ["b", "Rhf HF"]],
    "slots": [{"op": "off"}] * 4 + [{"op": "str_prefix", "path": 1, "const": ""}] + [{"op": "off"}] * 5
             + [{"op": "int_eq", "path": 3, "low": -414312739568}],
    "products": [{"care": [4, 10], "invert": [4, 10]}],
}

QUEUE_RECORDS = [
    r' {"E1il":{"Um":"back\\slash","mr7cVfG":false,"hkwkS":null},"yG0": {"Rhf HF" <0D>:null ,"Rhf HF":-1,'
    r'"Rhf HF":-9223372036854775808},"E1il":"a\"b","b":{"lUmx\u0065vE":56016896971322,"Um":null<09>}}',
    r'{"E1il":null,"rEBCY" :"\tqV\t:Y<BE>f83oIEArY\b]0C[4\"\bM\fn<A1>R",'
    r'"E1il":"3fSy<B6>fB\/\rwRVW{D_M]wf E97\fQ1EA\\",'
    r'"OpLho0":{"Rhf HF":false,<09>"Rhf HF"<0D>:18446744073709551616,"vrq4L":<09>""}}',
    r'{"name":null,"nU4OVdN" :60450986171437,"cx-eOVli":{"Um" :true,"lUmxvE":false} ,"zFE":-363775,'
    r'"zFE":{"lUmxvE":-1,"Ih83NXuCPTSd2_ObshKgo ZY66W0yNFF-":"x","1cFg":null}}<0D>',
    r'{"yG0" :[],"GreZ3K":-9223372036854775809 }',
    r'{"a\/b": null}',
    r'{"b":{"z9xY"<09>:false,"Um":true,"Um":"","n5Ca":true  },"N":"\n1},E:\r]Eb9q\bSE-a86g5\fFUsR,jc",'
    r'"ZcxOl":{}}',
    r'{"E1il":{"lUmxvE":-0,"lUmxvE":"3fSy<B6>fB\/\rwRVW{D_M]wf E97\fQ1EA\\","4pG K":60450986171437,'
    r'"oHxtaTZ0XzWLJcfXpbus8oGPcqYZ9CLL.Ri":false,"v.A":false},"N"<0D>: <0D>[60,false<09>],'
    r'"0szSJUqb":null, "b":"shipped"}',
    r'{}',
    r' {"name":[2,<09> "0]sHyf6S4}Xkfy", 123456789012345678901234567890],"OpLho0":"ship/ped"}',
    r' {"5jXSoxu":"0123456789abcdef0123456789abcdeX"}',
    r'{"uxvLc3":[  <09> ],"b"<0D>:{"Rhf HF" <0D>:null,'
    r'"dXFY1zcqMCHEw6vNxE5ntX55HsFHp2Dkuhx":-9223372036854775808,<0D>"lUmxvE":2.5, "OaQuDe":null,'
    r'"1cFg"<0D>:"x"},"yG0":{"1cFg":"0123456789abcdef0123456789abcdef"}}',
]


def marked_bytes(text):
    """text as bytes, with every <XX> replaced by the byte of hex value XX."""
    return re.sub(rb"<([0-9A-F]{2})>", lambda match: bytes([int(match.group(1), 16)]), text.encode("ascii"))


def queue_stream():
    pad = b'{"pad":"' + b"p" * 1523 + b'"}'
    return records.stream([pad] + [marked_bytes(text) for text in QUEUE_RECORDS])


class Port:
    """Frames of a storage port and what happens on its lanes. Clock stops and
    slips map a frame index to the slot they cut (0 before the /S/), a slip
    also to the bits that lane 1 falls behind, pauses to ns, resets name the
    frames before which the sender waits for a port reset from the script,
    and keep names the retrains that must leave the other ports "aligned" or
    at their full "rates". A live port sends its frames while it trains.
    credit_gaps maps a frame to the characters and idle ns of a test message
    that the sender hears in place of the card's credit line before it."""

    def __init__(self, frames, stops=None, pauses=None, slips=None, resets=(), stop_ns=3000, keep=None,
                 live=False, credit_gaps=None):
        self.frames = frames
        self.clock_stops = stops or {}
        self.pauses = pauses or {}
        self.slips = slips or {}
        self.resets = set(resets)
        self.stop_ns = stop_ns
        self.keep = keep or {}
        self.live = live
        self.credit_gaps = credit_gaps or {}

    @property
    def stops(self):
        """Every place where the card sees the port go down, as frame index to
        the slot cut, which the model treats alike. A clock stop may also be
        given as (slot, ns) to last other than stop_ns."""
        gaps = {index: 0 for index in self.resets}
        gaps.update({index: slot for index, (slot, _) in self.slips.items()})
        gaps.update({index: stop[0] if isinstance(stop, tuple) else stop
                     for index, stop in self.clock_stops.items()})
        return gaps

    @stops.setter
    def stops(self, value):
        self.clock_stops = value or {}


def frame_lengths(seed, short=True):
    rng = random.Random(seed)
    while True:
        yield rng.choice([rng.randrange(1, 64), rng.randrange(1, 513), 512]) if short else 512


def plain_port(seed, count, short=True, odd_rate=0.05):
    stream = records.stream(records.order_stream(seed, count, odd_rate))
    return split_stream(stream, frame_lengths(seed + 1000, short))


def skip_landing_records():
    """Records whose skipped object lands the tokenizer inside a string, on a
    quote and after a backslash, each shifted through every position of a
    16-byte block."""
    bodies = [
        b'{"user":{"name":"Alexandra Smith","city":"Berlin"},"status":"pending"}',
        b'{"user":{"name":"Alexandra Smith","city":"Berlin"},"status":"shipped"}',
        b'{"user":{"name":"A \\"}\\" B","city":"x\\\\"},"status":"shipped"}',
        b'{"user":{"name":"}}}}","city":"\\"{"},"status":"shipped"}',
        b'{"user":{"tags":["\\\\","\\"",{"q":"]"}]},"status":"pending"}',
        b'{"user":{"name":"\\\\\\\\\\"","deep":{"a":{"b":"}"}}},"status":"shipped"}',
    ]
    out = []
    for body in bodies:
        for pad in range(16):
            out.append(b'{"pad":"' + b"p" * pad + b'",' + body[1:])
    return out


def loss_example():
    """Frames where frame 8 holds the end of record 100, records 101 and 102
    and the start of 103, and frame 9 starts inside 103 with record_count 104."""
    rng = random.Random(7)
    texts = [b'{"status":"%s","n":%d}' % (rng.choice([b"shipped", b"pending"]), n) for n in range(100)]
    texts += [records.order(rng) for _ in range(10)]
    texts[100] = b'{"status":"shipped","amount":101,"pad":"' + b"a" * 300 + b'"}'
    texts[101] = b'{"status":"shipped","amount":102}'
    texts[102] = b'{"status":"shipped","amount":103}'
    texts[103] = b'{"status":"shipped","amount":104,"pad":"' + b"b" * 200 + b'"}'
    stream = records.stream(texts)

    def start(n):
        return sum(len(t) + 1 for t in texts[:n])

    cut8 = start(100) + 200
    cut9 = start(103) + 100
    cut10 = start(105) + 10
    boundaries = [round(cut8 * i / 8) for i in range(8)] + [cut8, cut9, cut10, len(stream)]
    lengths = []
    for a, b in zip(boundaries, boundaries[1:]):
        while b - a > 512:
            lengths.append(512)
            a += 512
        lengths.append(b - a)
    frames = split_stream(stream, iter(lengths))
    index8 = next(i for i, f in enumerate(frames) if f.byte_count == cut8)
    frames[index8] = with_fate(frames[index8], "crc")
    return frames, index8


def oversize_port():
    rng = random.Random(11)
    texts = []
    for length in (9000, 12288, 8192, 20000, 8193, 16384):
        body = b'{"status":"shipped","pad":"'
        texts.append(body + b"z" * (length - len(body) - 2) + b'"}')
        texts.append(records.order(rng))
    cut_at = len(texts)
    body = b'{"status":"shipped","pad":"'
    texts.append(body + b"y" * 10000 + b'"}')
    texts += [records.order(rng) for _ in range(20)]
    stream = records.stream(texts)
    frames = split_stream(stream, frame_lengths(12, short=False))
    cut_byte = sum(len(t) + 1 for t in texts[:cut_at]) + 9000
    index = next(i for i, f in enumerate(frames) if f.byte_count <= cut_byte < f.byte_count + f.length)
    frames[index] = with_fate(frames[index], "crc")
    return frames


def escape_records():
    texts = []
    for escape in (b'\\"', b"\\\\", b"\\/", b"\\b", b"\\f", b"\\n", b"\\r", b"\\t"):
        texts.append(b'{"status":"ship' + escape + b'ped","amount":200}')
        texts.append(b'{"user":{"name":"Al' + escape + b'x"},"status":"shipped","amount":5}')
        texts.append(b'{"st' + escape + b'atus":"shipped","amount":200}')
    texts += [
        b'{"status":"shipped","amount":200,"ship\\/ped":1}',
        b'{"status":"sh\\/ipped","amount":200}',
        b'{"\\u0073tatus":"shipped","status":"shipped","amount":200}',
        b'{"status":"shipped","\\u0061mount":5,"amount":200}',
        b'{"amount":200,"\\u0061mount":5,"status":"shipped"}',
        b'{"status":"shi\\u0070ped","amount":200}',
        b'{"user":{"name":"Al\\u0069x"},"status":"pending","amount":7}',
        b'{"user":{"name":"A\\u006cix"},"status":"pending","amount":7}',
        b'{"id":9223372036854775807,"flags":{"priority":true}}',
        b'{"id":9223372036854775808,"flags":{"priority":true}}',
        b'{"id":-9223372036854775808,"flags":{"priority":true}}',
        b'{"id":-9223372036854775809,"flags":{"priority":true}}',
        b'{"id":+9223372036854775807,"flags":{"priority":true}}',
        b'{"id":09223372036854775807,"flags":{"priority":true}}',
        b'{"id":9223372036854775807.0,"flags":{"priority":true}}',
        b'{"id":9.223372036854775807e18,"flags":{"priority":true}}',
        b'{"status":"shipped","amount":-0}',
        b'{"status":"shipped","amount":5000}',
        b'{"status":"shipped","amount":5001}',
        b'{"status":"shipped","amount":1e2}',
    ]
    return texts * 3


def switch_program_queries():
    """A 16-slot program, two 18-slot ones and a 16-slot one again, which goes
    into the bank that held the first 18-slot program. Slots 4 and 10 decide
    the 16-slot programs, and their products read slots 16 and 17 inverted,
    which must be off there."""
    fillers = list(UPPER_FILLERS)
    fillers[0] = {"op": "int_range", "path": 4, "low": -5, "high": INT64_MAX}
    fillers[6] = {"op": "str_prefix", "path": 5, "const": LONG_PREFIX}
    sixteen = [{"care": [0, 4]}, {"care": [1, 4], "invert": [4]},
               {"care": [2, 10]}, {"care": [3, 10], "invert": [10]}]
    sixteen_again = [{"care": [0, 4]}, {"care": [1, 4, 16], "invert": [4, 16]},
                     {"care": [2, 10, 17], "invert": [17]}, {"care": [3, 10, 16, 17], "invert": [10, 16, 17]}]
    first = upper_slots_query(10, {}, {}, fillers, sixteen)
    first["slots"] = first["slots"][:16]
    last = upper_slots_query(13, {}, {}, fillers, sixteen_again)
    last["slots"] = last["slots"][:16]
    return [
        first,
        upper_slots_query(11, {"op": "int_eq", "path": 4, "low": INT64_MIN},
                          {"op": "str_eq", "path": 5, "const": LONG_EQUAL}, fillers),
        upper_slots_query(12, {"op": "is_true", "path": 6}, {"op": "exists", "path": 7}, fillers),
        last,
    ]


UPPER_VALUES = {
    "n": ["0", "-1", "1", "-5", "-6", "5", str(INT64_MIN), str(INT64_MIN + 1), str(INT64_MAX),
          str(INT64_MAX - 1), "-9223372036854775809", "9223372036854775808", "1.5", "-2e3", "7E0",
          "-00005", "+9223372036854775807", '"5"', "null", "true", "{}", "[-5]"],
    "s": ['"' + LONG_EQUAL + '"', '"' + LONG_EQUAL.replace("/", "\\/") + '"', '"' + LONG_EQUAL + 'x"',
          '"' + LONG_EQUAL[:31] + '"', '"' + LONG_EQUAL[:31] + 'P"', '"' + LONG_EQUAL[:20] + '\\u0041"',
          '"' + LONG_EQUAL + '\\u0041"', '"' + LONG_PREFIX + '"', '"' + LONG_PREFIX + 'tail\\"}"',
          '"' + LONG_PREFIX[:31] + '"', '"' + LONG_PREFIX + '\\u0041"', '"' + LONG_PREFIX[:31] + '\\u0034"',
          '"' + LONG_PREFIX[:5] + '\\u0076' + LONG_PREFIX[6:] + '"', '""', "32", "null", '["' + LONG_PREFIX + '"]'],
    "b": ["true", "false", "null", '"true"', "0", "1", "{}", "[true]", '"false"'],
    "z": ["null", "0", "false", '""', "{}", "[]", '"null"', '{"z":null}'],
}


def upper_slot_records(seed, count):
    """Records with every gate and tested path, one gate true. A tested path
    may be missing, and then a key spelled with an escape may follow every
    other member, which leaves the missing paths unknown. Every other record
    has no gate true and a long pad, so the returned part stays well below
    the output link and a commit is not held up by backpressure."""
    rng = random.Random(seed)
    texts = []
    for _ in range(count):
        if rng.random() < 0.5:
            members = [f'"{g}":false' for g in GATES]
            members += [f'"{path}":{rng.choice(UPPER_VALUES[path])}' for path in TESTED]
            members.append('"pad":"' + "x" * rng.randrange(200, 400) + '"')
            rng.shuffle(members)
            texts.append(("{" + ",".join(members) + "}").encode())
            continue
        gate = rng.randrange(4)
        members = [f'"{g}":{"true" if k == gate else "false"}' for k, g in enumerate(GATES)]
        missing = [path for path in TESTED if rng.random() < 0.12]
        members += [f'"{path}":{rng.choice(UPPER_VALUES[path])}' for path in TESTED if path not in missing]
        rng.shuffle(members)
        if missing and rng.random() < 0.6:
            members.append(f'"\\u00{ord(rng.choice(missing)):02x}":true')
        texts.append(("{" + ",".join(members) + "}").encode())
    return texts


def chained_query_script(count, spacing):
    """Each query after the first committed under traffic, spacing frames
    after the one before, checked to complete on all eight engines before
    the next is loaded."""
    script = [("tables", 0), ("commit", 0), ("refused", 0), ("tables", 1), ("start",)]
    for number in range(1, count):
        script += [("wait_frames", spacing * number), ("commit_only", number), ("settled", number),
                   ("refused", 0)]
        if number + 1 < count:
            script += [("tables", number + 1), ("refused", 0)]
    return script


def full_ports(seed, ports, count=400):
    return {p: Port(plain_port(seed + p, count, short=False)) for p in ports}


# After a core reset a sender goes on for at most its 16 credits, eight full
# frames, before it needs a header seen by the card. With the reset write
# taking five frames and the ports two frames apart, the first frame after
# the reset is within 20 frames of the wait_frames that comes before it.
RESUME_FRAMES = 20


def third_query_script(first, third, bounds=None, checks=()):
    """Two commits during the traffic, each checked to complete with all eight
    engines switched, and the third query loaded between them. bounds names
    the frame and slack of a port whose second query is in force sooner, and
    checks are steps right after the second query's commit."""
    return [("tables", 0), ("commit", 0), ("refused", 0), ("tables", 1), ("start",),
            ("wait_frames", first), ("commit_only", 1, bounds or {}), *checks, ("settled", 1),
            ("refused", 0), ("tables", 2), ("refused", 0),
            ("wait_frames", third), ("commit_only", 2), ("settled", 2), ("refused", 0)]


def build(name):
    """Queries, ports, SPI steps around the traffic, switches and host credit."""
    orders = querymod.from_dict(ORDERS)
    pending = querymod.from_dict(PENDING)
    shipped = querymod.from_dict(SHIPPED)
    orders_shipped = querymod.from_dict(ORDERS_SHIPPED)
    case = {"queries": [orders], "ports": {}, "switch": None, "credit": [(0, 0x7FFFFFFF)],
            "tail_ns": 20000,
            "allow_cut": False, "tx_reset": None, "script": None}

    if name == "smoke":
        for p in range(PORTS):
            case["ports"][p] = Port(plain_port(100 + p, 60))
        case["ports"][2].pauses = {10: 5000, 11: 300}
    elif name == "skip_string":
        case["queries"] = [shipped]
        stream = records.stream(skip_landing_records())
        case["ports"][0] = Port(split_stream(stream, frame_lengths(21)))
        case["ports"][1] = Port(plain_port(22, 40))
    elif name == "losses":
        frames, _ = loss_example()
        case["ports"][0] = Port(frames)
        frames = plain_port(31, 120)
        for index, fate in ((5, "payload"), (12, "drop"), (20, "start"), (28, "crc"), (29, "crc")):
            frames[index] = with_fate(frames[index], fate)
        case["ports"][1] = Port(frames)
        case["ports"][2] = Port(plain_port(32, 60))
    elif name == "crc_twenty":
        frames = plain_port(41, 220, short=False)
        for index in range(4, 44, 2):
            frames[index] = with_fate(frames[index], "crc")
        case["ports"][2] = Port(frames)
        case["ports"][0] = Port(plain_port(42, 60))
    elif name == "clock_stop":
        # A frame that ends less than a microsecond before the clock stops can
        # still be inside the receive path, and the interface lets it be lost,
        # so each stop comes at least 1 us after the last /T/.
        frames = plain_port(51, 100)
        case["ports"][3] = Port(frames, stops={25: 6}, pauses={25: 1000})
        case["ports"][1] = Port(plain_port(52, 100), stops={30: 0}, pauses={30: 1000})
        case["ports"][0] = Port(plain_port(53, 60))
        case["credit"] = [(0, 2048), (40000, 0x7FFFFFFF)]
    elif name == "query_switch":
        case["queries"] = [orders, pending]
        for p in range(PORTS):
            case["ports"][p] = Port(plain_port(60 + p, 120))
        case["switch"] = 20
        # The second query returns most of the input, more than the output
        # link carries while the ports run, so the run waits for the drain.
        case["tail_ns"] = 200000
    elif name == "tx_reset":
        for p in range(PORTS):
            case["ports"][p] = Port(plain_port(90 + p, 80, odd_rate=0))
        # Three resets, because a reset that falls in the first character of
        # a message or between two messages cuts nothing on that line
        case["tx_reset"] = (15, 30, 45)
        case["allow_cut"] = True
        case["cut_every_line"] = True
    elif name == "oversize":
        case["queries"] = [shipped]
        case["ports"][1] = Port(oversize_port())
        case["ports"][2] = Port(plain_port(71, 40))
    elif name == "escapes":
        stream = records.stream(escape_records())
        case["ports"][0] = Port(split_stream(stream, frame_lengths(81)))
    elif name == "commit_port_idle":
        # Port 2 has sent all of its frames before the commit and port 3 has none
        case["queries"] = [orders, pending, orders_shipped]
        case["ports"] = full_ports(110, (0, 1))
        case["ports"][2] = Port(plain_port(112, 30, short=False))
        case["script"] = third_query_script(20, 80)
        case["tail_ns"] = 200000
    elif name == "commit_port_down":
        # An early pause makes port 2 the last to reach wait_frames. It then
        # stops its clock for 20 us from 5 us later, so the commit lands
        # 6 us into the outage and the STATUS read after it still finds the
        # port down. Its last frame follows 250 us later, longer than the
        # poll, so its engines must switch without a record.
        case["queries"] = [orders, pending, orders_shipped]
        case["ports"] = full_ports(120, (0, 1, 3), 450)
        frames = plain_port(122, 94, short=False)
        cut = len(frames) - 2
        case["ports"][2] = Port(frames, stops={cut: 60}, pauses={5: 8000, cut: 3800, cut + 1: 250000},
                                stop_ns=20000)
        case["script"] = third_query_script(cut, cut + 110, {2: (cut, 0)}, [("status", 0, 1 << 2)])
        case["tail_ns"] = 200000
    elif name == "commit_one_record":
        # Port 3 holds back its last record, alone in the last frame, for
        # 100 us, and the commit falls into that pause. Query 1 rejects the
        # record and query 2 accepts it.
        case["queries"] = [orders, pending, orders_shipped]
        case["ports"] = full_ports(130, (0, 1, 2))
        texts = records.order_stream(133, 120) + [b'{"status":"pending","amount":12}']
        head = records.stream(texts[:-1])
        frames = split_stream(head, frame_lengths(0, short=False))
        frames += split_stream(records.stream(texts[-1:]), frame_lengths(0, short=False),
                               record_base=len(texts) - 1, byte_base=len(head),
                               credit_base=frames[-1].credit_count + frames[-1].credits)
        last = len(frames) - 1
        case["ports"][3] = Port(frames, pauses={last: 100000})
        case["script"] = third_query_script(last, last + 60, {3: (last - 1, 0)})
        case["tail_ns"] = 200000
    elif name == "second_port_down":
        # Host credit trickles in at 51.2 MB/s for 1 ms, so the dispatcher of
        # port 2 waits for ring space. Frame 168 is cut with a record in
        # flight, the 256-byte frame 169 comes whole on the lost frame's
        # credits, and a second stop cuts frame 170 before the first outage
        # is drained.
        case["queries"] = [shipped]
        rng = random.Random(141)
        texts = [b'{"status":"shipped","n":%d,"pad":"%s"}' % (n, b"x" * rng.randrange(100, 220))
                 for n in range(700)]
        lengths = iter([512] * 169 + [256, 256] + [512] * 1000)
        case["ports"][2] = Port(split_stream(records.stream(texts), lengths), stops={168: 60, 170: 30})
        case["ports"][0] = Port(plain_port(142, 60))
        case["credit"] = [(20000 * t, 2048 + 1024 * t) for t in range(50)] + [(1000000, 0x7FFFFFFF)]
    elif name == "core_reset_mid_traffic":
        case["ports"] = full_ports(150, range(PORTS), 600)
        case["script"] = [("tables", 0), ("commit", 0), ("refused", 0), ("start",),
                          ("wait_frames", 160), ("reset", 1, 2000, RESUME_FRAMES), ("wait", 30000),
                          ("counters",)]
        case["allow_cut"] = True
    elif name == "core_reset_during_switch":
        # Host credit stops at 8192 bytes until 600 us, so the third commit
        # stays pending and STATUS shows it just before the reset. The senders
        # then wait for credit at frames the model cannot know, so any frame
        # from 2 on may be the first after the reset.
        case["queries"] = [orders, pending, orders_shipped]
        case["ports"] = full_ports(160, range(PORTS))
        case["credit"] = [(0, 8192), (600000, 0x7FFFFFFF)]
        frames = max(len(port.frames) for port in case["ports"].values())
        case["script"] = [("tables", 0), ("commit", 0), ("refused", 0), ("tables", 1), ("start",),
                          ("wait_frames", 2), ("commit", 1), ("refused", 0), ("tables", 2),
                          ("refused", 0), ("wait", 150000), ("commit_only", 2),
                          ("status", COMMIT_PENDING, COMMIT_PENDING), ("reset", 1, 2000, frames, 2),
                          ("settled", 2), ("counters",)]
        case["allow_cut"] = True
        case["tail_ns"] = 200000
    elif name == "core_reset_after_switch":
        # The queries return too little to back up the output, so the switch
        # completes within a poll of one or two reads, and the reset after
        # its STATUS read comes at most 20 frames later than one right after
        # wait_frames.
        case["queries"] = [orders, shipped, orders_shipped]
        case["ports"] = full_ports(170, range(PORTS))
        case["script"] = [("tables", 0), ("commit", 0), ("refused", 0), ("tables", 1), ("start",),
                          ("wait_frames", 20), ("commit", 1), ("refused", 0), ("tables", 2),
                          ("refused", 0), ("wait_frames", 70), ("commit_only", 2), ("settled", 2),
                          ("reset", 1, 2000, RESUME_FRAMES + 25, 70), ("settled", 2), ("counters",)]
        case["allow_cut"] = True
        case["tail_ns"] = 200000
    elif name == "retrain_backpressure":
        # The host holds its credit at 2048 bytes for 600 us. Port 2 sends
        # only accepted records and fills the card in about 290 us, so it waits
        # for credit from frame STALL_FRAME on with its dispatcher stalled. A
        # 2 us clock stop cuts the last frame granted before that, and a slip
        # of lane 1 by one symbol follows a 40 us pause. The other ports send
        # rejected records and keep their full rate all along. A third retrain,
        # after a 20 us stop that gives the rate check a window of several
        # frames, comes once the credit is free.
        case["queries"] = [shipped]
        case["credit"] = [(0, 2048), (600000, 0x7FFFFFFF)]
        case["retrain_limit_us"] = 100
        stall, late = STALL_FRAME, STALL_FRAME + 60
        case["ports"] = {p: Port(status_frames(180 + p, 340, b"pending")) for p in (0, 1, 3)}
        case["ports"][2] = Port(status_frames(182, late + 30, b"shipped"), stops={stall - 1: 60, late: (0, 20000)},
                                stop_ns=2000, pauses={stall: 40000, late: 1000}, slips={stall: (0, 10)},
                                keep={stall - 1: "rates", stall: "rates", late: "rates"})
        case["tail_ns"] = 100000
    elif name == "reset_each_domain":
        # Every sender waits at the frame before each core reset while the
        # card drains, so the reset loses only the records still open. A port
        # reset comes while its own sender waits for it before a frame, and the
        # others run on. The first access after each reset is the next step: a
        # counter read and a shadow table write after the two core resets,
        # the /A/ of the sender after a port reset, a credit message after the
        # transmit reset, and a read of TABLE_REFUSED after the control reset.
        # The counters are read after each reset, which takes about 160 us,
        # so the senders wait up to 300 us for the next core reset.
        case["ports"] = {p: Port(plain_port(190 + p, 700, short=False)) for p in range(PORTS)}
        first, second = 20, 50
        port_frames = [80, 100, 120, 140]
        for p, port in case["ports"].items():
            port.pauses = {first: 300000, second: 300000}
            port.resets = {port_frames[p]}
        script = [("tables", 0), ("commit", 0), ("refused", 0), ("start",)]
        for frame, access in ((first, ("read", COUNTER_BASE + 6, 0, 0xFFFFFFFF)),
                              (second, ("register", 0x1040, 0x5A5A5A5A))):
            script += [("wait_frames", frame), ("wait", 40000), ("reset", 1, 2000, 1, frame, True), access,
                       ("refused", 0), ("counters",)]
        for p in range(PORTS):
            script += [("wait_frames", port_frames[p]), ("reset", 2 << p, 2000), ("counters",)]
        script += [("wait_frames", 160), ("reset", TRANSMIT_RESET, 2000), ("counters",),
                   ("wait_frames", 180), ("reset_ctrl", 2000), ("refused", 0),
                   ("status", 1 << 12 | 0xFF << 16, 0xFFF000), ("counters",)]
        case["script"] = script
        case["allow_cut"] = True
    elif name == "credit_window_lost":
        # Frames 30 to 37 of port 1, eight full frames and the whole window of
        # 16 credits, are lost on the link. The sender has counted them, so
        # it has no credit left until the card takes its account from one of
        # the sync frames that the sender sends while it waits.
        frames = plain_port(200, 160, short=False)
        for index in range(30, 38):
            frames[index] = with_fate(frames[index], "drop")
        case["ports"][1] = Port(frames)
        case["ports"][0] = Port(plain_port(201, 60))
    elif name == "eighteen_slots":
        # Five queries committed in turn 100 frames apart, which outlasts the
        # table writes between them, and every port sending records that one
        # literal of slot 16 or 17 decides under each query
        case["queries"] = [querymod.from_dict(q) for q in eighteen_slot_queries()]
        for p in range(PORTS):
            stream = records.stream(upper_slot_records(230 + p, 1000))
            case["ports"][p] = Port(split_stream(stream, frame_lengths(234 + p, short=False)))
        case["script"] = chained_query_script(len(case["queries"]), 100)
        case["tail_ns"] = 200000
    elif name == "query_switch_18":
        # From 16 slots to 18 and back, committed under traffic on every port
        case["queries"] = [querymod.from_dict(q) for q in switch_program_queries()]
        for p in range(PORTS):
            stream = records.stream(upper_slot_records(240 + p, 800))
            case["ports"][p] = Port(split_stream(stream, frame_lengths(244 + p, short=False)))
        case["script"] = chained_query_script(len(case["queries"]), 100)
        case["tail_ns"] = 200000
    elif name == "commit_mid_record":
        # Ports 0, 1 and 3 pause for 60 us after frame 19 and the commit falls
        # into the pause. Ports 0 and 3 stop inside a record that only the
        # second query returns, port 1 at the end of one, and port 2 runs on.
        case["queries"] = [orders, pending]
        for p, inside in ((0, True), (1, False), (3, True)):
            case["ports"][p] = Port(paused_inside(300 + p, case["queries"], inside), pauses={20: 60000})
        case["ports"][2] = Port(plain_port(302, 200, short=False))
        anchors = {p: (19, 0) for p in (0, 1, 3)}
        case["script"] = [("tables", 0), ("commit", 0), ("refused", 0), ("tables", 1), ("start",),
                          ("wait_frames", 20), ("commit_only", 1, anchors), ("settled", 1), ("refused", 0)]
        case["tail_ns"] = 200000
    elif name == "frame_extra_slot":
        # Port 1 discards seven frames, frame 10 of them for a data slot where
        # its /T/ is due, and a CRC error follows another at frames 50 and 51.
        # With the frame lost on the link, seven good headers are out of step.
        lengths = frame_lengths(341)
        lengths = iter([100 if index == 10 else next(lengths) for index in range(400)])
        frames = split_stream(records.stream(records.order_stream(340, 160)), lengths)
        for index, fate in ((10, "extra"), (18, "crc"), (26, "payload"), (34, "start"), (42, "drop"),
                            (50, "crc"), (51, "crc"), (60, "crc")):
            frames[index] = with_fate(frames[index], fate)
        case["ports"][1] = Port(frames)
        case["ports"][0] = Port(plain_port(342, 60))
        case["frame_errors"] = True
    elif name == "parser_queue_skip":
        # The first record is long, so the verdicts of the records that the
        # other engine takes meanwhile wait behind it
        case["queries"] = [querymod.from_dict(QUEUE_QUERY)]
        case["ports"][0] = Port(split_stream(queue_stream(), frame_lengths(0, short=False)))
    elif name == "credit_timeout":
        # Idle gaps inside a credit message just under and just over the
        # senders' 12-bit time-out, and the card's own gap after a transmit
        # reset that cuts its messages
        for p in range(PORTS):
            case["ports"][p] = Port(plain_port(260 + p, 90, odd_rate=0), credit_gaps=CREDIT_GAPS[p])
        case["tx_reset"] = (55,)
        case["allow_cut"] = True
    elif name == "smoke_faults":
        # Short frames on every port with a CRC error, a destroyed /S/, a
        # pause and a 3 us clock stop, the host credit held at 4096 bytes for
        # the first 60 us, and a reset of port 0 alone.
        for p in range(PORTS):
            case["ports"][p] = Port(plain_port(210 + p, 60))
        frames = case["ports"][0].frames
        frames[12] = with_fate(frames[12], "crc")
        case["ports"][0].resets = {40}
        frames = case["ports"][1].frames
        frames[20] = with_fate(frames[20], "start")
        case["ports"][2].pauses = {10: 5000}
        case["ports"][3].pauses = {25: 1000}
        case["ports"][3].stops = {25: 0}
        case["credit"] = [(0, 4096), (60000, 0x7FFFFFFF)]
        case["script"] = [("tables", 0), ("commit", 0), ("refused", 0), ("start",),
                          ("wait_frames", 40), ("reset", 2, 2000), ("counters",)]
    else:
        raise KeyError(name)
    return case


CASES = ["smoke", "skip_string", "losses", "crc_twenty", "clock_stop", "query_switch",
         "oversize", "escapes", "tx_reset", "commit_port_idle", "commit_port_down", "commit_one_record",
         "second_port_down", "core_reset_mid_traffic", "core_reset_during_switch",
         "core_reset_after_switch", "retrain_backpressure", "reset_each_domain", "credit_window_lost",
         "smoke_faults", "eighteen_slots", "query_switch_18", "commit_mid_record", "credit_timeout",
         "parser_queue_skip", "frame_extra_slot"]

# Part characters and idle ns of each test message of credit_timeout, by
# frame: 10 to 15.6 bits of 64 ns, with exactly 12 on ports 0 and 2
CREDIT_GAPS = {
    0: {10: (3, 704), 30: (3, 768)},
    1: {10: (3, 767), 30: (3, 832)},
    2: {10: (1, 640), 30: (5, 768)},
    3: {10: (5, 704), 30: (1, 1000)},
}

# Frame of retrain_backpressure at which port 2 first waits for credit, read
# from a run of the case without its events
STALL_FRAME = 97


def status_frames(seed, count, status):
    """Full frames of records that all carry one status."""
    rng = random.Random(seed)
    texts = []
    while sum(len(t) + 1 for t in texts) < count * 512:
        texts.append(b'{"status":"%s","n":%d,"pad":"%s"}' % (status, len(texts), b"x" * rng.randrange(60, 400)))
    return split_stream(records.stream(texts), frame_lengths(seed, short=False))[:count]


def paused_inside(seed, queries, inside, frame=20, count=400):
    """Frames of 512 bytes of orders, except that frame - 1 is cut short
    inside a record, or at its end when inside is False. The first query
    rejects that record and the second returns it. A cut inside leaves twice
    the head that the switch rule looks at before it."""
    texts = records.order_stream(seed, count)
    position = 0
    for text in texts:
        start, position = position, position + len(text) + 1
        returned = [evaluate(text, q).outcome in ("accept", "host", "malformed") for q in queries]
        if returned != [False, True]:
            continue
        cut = start + 2 * HEAD_BYTES if inside else position
        if inside and cut >= position - 1:
            continue
        if 512 * (frame - 1) < cut <= 512 * frame:
            lengths = [512] * (frame - 1) + [cut - 512 * (frame - 1)]
            return split_stream(records.stream(texts), iter(lengths + [512] * count))
    raise ValueError(f"seed {seed}: no record to cut at frame {frame}")


def hex_words(words, per_line=8):
    return "".join(" ".join(f"{w:08x}" for w in words[i:i + per_line]) + "\n"
                   for i in range(0, len(words), per_line))


# A commit lands within this many bytes of the frame that its wait_frames
# names, and the port stream moves at most 0.2 bytes per ns while SPI steps
# run in between.
SWITCH_SLACK = 8192
PORT_BYTES_PER_NS = 0.2
SPI_BIT_NS = 200
SPI_GAP_NS = 700

# Receive FIFO, both rings, the output FIFO and one frame in the receive path:
# no more of a port's stream than this is inside the card at a reset.
CARD_BYTES = 4096 + 2 * 16384 + 16384 + 512


def default_script(case):
    """Register script of a case with at most one query switch and a transmit reset."""
    script = [("tables", 0), ("commit", 0), ("refused", 0)]

    # The next query goes into the shadow bank before the traffic, so that the
    # commit itself lands close to the frame that wait_frames names.
    if len(case["queries"]) > 2:
        raise ValueError("the default script holds one query switch at most")
    if len(case["queries"]) == 2:
        script.append(("tables", 1))
    script.append(("start",))
    if len(case["queries"]) == 2:
        script += [("wait_frames", case["switch"]), ("commit", 1)]
    if case["tx_reset"] is not None:
        for frames in case["tx_reset"]:
            script.append(("wait_frames", frames))
            for value in (TRANSMIT_RESET, 0):
                script += [("register", REGISTER_RESET, value), ("wait", 2000)]
            script.append(("counters",))
    return script


def step_ns(step):
    """Length of a script step that takes a known time, or None."""
    kind = step[0]
    if kind in ("commit_only", "register", "refused", "status"):
        return (4 + (kind in ("refused", "status")) + 3) * 8 * SPI_BIT_NS + SPI_GAP_NS
    if kind == "wait":
        return step[1]
    return None


def script_events(script):
    """Query switches as (query, {port or None: (frame, slack bytes)}) and core
    resets as (committed query, frame, resume frames). A switch or reset is
    placed after the last wait_frames before it, and one that follows a step
    of unknown length is placed only if the builder names its frames."""
    switches = []
    resets = []
    anchor = None
    committed = None
    started = False
    for step in script:
        kind = step[0]
        if kind == "start":
            started = True
        elif kind == "wait_frames":
            anchor = [step[1], 0]
        elif kind in ("commit", "commit_only"):
            committed = step[1]
            anchors = dict(step[2]) if len(step) > 2 else {}
            if started and anchor is not None:
                anchors.setdefault(None, (anchor[0], SWITCH_SLACK + round(anchor[1] * PORT_BYTES_PER_NS)))
            if started and None in anchors:
                switches.append((step[1], anchors))
        elif kind == "reset" and step[1] & 1:
            if anchor is None and len(step) < 5:
                raise ValueError("a core reset needs a wait_frames before it or its own frame")
            frame = step[4] if len(step) > 4 else anchor[0]
            resets.append((committed, frame, step[3], len(step) > 5 and step[5]))

        if anchor is not None and kind != "wait_frames":
            length = step_ns(step)
            anchor = None if length is None else [anchor[0], anchor[1] + length]
    return switches, resets


def commit_anchors(script):
    """(commit number, frames of wait_frames, slack bytes, port anchors) of
    every commit under traffic. slack is None when a step of unknown length
    comes between the wait_frames and the commit."""
    places = []
    anchor = None
    started = False
    number = 0
    for step in script:
        kind = step[0]
        if kind == "start":
            started = True
        elif kind == "wait_frames":
            anchor = [step[1], 0]
        elif kind in ("commit", "commit_only"):
            if started and anchor is not None:
                slack = None if anchor[1] is None else SWITCH_SLACK + round(anchor[1] * PORT_BYTES_PER_NS)
                places.append((number, anchor[0], slack, dict(step[2]) if len(step) > 2 else {}))
            number += 1
        if anchor is not None and kind != "wait_frames" and anchor[1] is not None:
            length = step_ns(step)
            anchor[1] = None if length is None else anchor[1] + length
    return places


def commit_place(frames, waited, slack, anchor):
    """Frames between which a commit must land on one port: after the last
    frame that its wait_frames or its own anchor names has ended, and before
    the frame from which the model's switch bound counts has begun (None
    when nothing bounds it)."""
    if anchor is not None:
        after, slack = anchor
    else:
        after = min(waited, len(frames)) - 1
    if slack is None or (anchor is None and waited >= len(frames)):
        return after, None
    base = after if anchor is not None else waited
    limit = frames[base].byte_count + frames[base].length + slack
    later = [i for i in range(base + 1, len(frames)) if frames[i].byte_count >= limit]
    return after, later[0] if later else None


LIVE_COUNTERS = ("accepted", "host_evaluate", "rejected", "lost", "frames", "bytes")


def write_case(name, directory, case=None, banner=None):
    case = case or build(name)
    os.makedirs(directory, exist_ok=True)
    banner = banner or f"generated by python3 -m scanmodel.cases {name}, do not edit\n"
    queries = case["queries"]

    script = case["script"] or default_script(case)
    switch_steps, reset_steps = script_events(script)

    # Expected entries and counters
    items = {}
    switches = []
    per_port = {}
    for p, port in case["ports"].items():
        edges = port.frames[:1] + port.frames[-2:]
        if any(f.fate != "good" for f in edges) or {0, len(port.frames) - 1} & set(port.stops):
            raise ValueError(f"{name} port {p}: the first and last frames must be free of errors")
        model = port_items(p, port.frames, queries, port.stops)
        if model.unfixed:
            raise ValueError(f"{name} port {p}: records with open verdicts {model.unfixed[:3]}")
        items[p] = model.items
        counts = dict.fromkeys(COUNTER_OFFSETS, 0)
        if case.get("frame_errors"):
            if port.stops or port.live:
                raise ValueError(f"{name} port {p}: frame_errors is not predicted for a port that goes down")
            counts["frame_errors"] = model.frame_errors
        for index, frame in enumerate(port.frames):
            if frame.fate == "good" and port.stops.get(index, 0) == 0:
                counts["frames"] += 1
                counts["bytes"] += frame.length
        for item in model.items:
            if isinstance(item, LossItem):
                counts["lost"] += item.last - item.first + 1
            elif isinstance(item, OversizeItem):
                counts["oversize"] += 1
            else:
                outcome = item.outcomes[queries[0].query_id]
                key = {"accept": "accepted", "host": "host_evaluate", "malformed": "host_evaluate",
                       "reject": "rejected", "blank": "rejected"}[outcome]
                counts[key] += 1
        per_port[p] = counts
        for number, anchors in switch_steps:
            frame, slack = anchors.get(p, anchors.get(None))
            bound = switch_bound(port.frames, frame, slack)
            if bound is not None:
                switches.append((p, queries[number].query_id, bound))
        for number, frame, span, drained in reset_steps:
            lost_bytes = sum(f.length for f in port.frames[:frame]) - (0 if drained else CARD_BYTES)
            reset = reset_window(port.frames, lost_bytes, range(frame, frame + span), queries[number].query_id)
            if reset is not None:
                reset.drained = bool(drained)
                items[p] = insert_reset(items[p], reset)
    write_expect(os.path.join(directory, "expect.txt"), queries, items, switches, case["allow_cut"])
    if case.get("retrain_limit_us") is not None:
        with open(os.path.join(directory, "expect.txt"), "a", encoding="ascii") as handle:
            handle.write(f"retrain_limit_us {case['retrain_limit_us']}\n")
    if case.get("cut_every_line"):
        with open(os.path.join(directory, "expect.txt"), "a", encoding="ascii") as handle:
            handle.write("cut_every_line 1\n")

    # Where each commit must land, in the frame numbers of the senders
    with open(os.path.join(directory, "expect.txt"), "a", encoding="ascii") as handle:
        for number, waited, slack, anchors in commit_anchors(script):
            for p, port in sorted(case["ports"].items()):
                sent = [i for i, f in enumerate(port.frames) if f.fate != "drop"]
                if not sent:
                    continue
                after, before = commit_place(port.frames, waited, slack, anchors.get(p))
                after = max([k for k, i in enumerate(sent) if i <= after], default=-1)
                before = min([k for k, i in enumerate(sent) if before is not None and i >= before], default=-1)
                handle.write(f"commit {number} {p} {after} {before}\n")

    # Frames and events of each port
    for p in range(PORTS):
        port = case["ports"].get(p, Port([]))
        sent = [f for f in port.frames if f.fate != "drop"]
        with open(os.path.join(directory, f"port{p}_frames.txt"), "w", encoding="ascii") as handle:
            handle.write(banner)
            for index, frame in enumerate(sent):
                words = frame.words()
                handle.write(f"frame {index} {frame.credit_count} {frame.credits} {len(words)}\n")
                handle.write(hex_words(frame.sync().words()))
                handle.write(hex_words(words))
            handle.write("end\n")

        with open(os.path.join(directory, f"port{p}_events.txt"), "w", encoding="ascii") as handle:
            handle.write(banner)
            numbering = {id(f): i for i, f in enumerate(sent)}
            events = ["live_training 0 0 0"] if port.live else []
            for index, frame in enumerate(port.frames):
                if id(frame) not in numbering:
                    continue
                sent_index = numbering[id(frame)]
                if index in port.keep:
                    events.append(f"keep_{port.keep[index]} {sent_index} 0 0")
                if index in port.pauses:
                    events.append(f"pause {sent_index} 0 {port.pauses[index]}")
                if index in port.resets:
                    events.append(f"await_reset {sent_index} 0 0")
                if index in port.clock_stops:
                    stop = port.clock_stops[index]
                    slot, length = stop if isinstance(stop, tuple) else (stop, port.stop_ns)
                    events.append(f"stop {sent_index} {slot} {length}")
                if index in port.slips:
                    events.append(f"slip {sent_index} {port.slips[index][0]} {port.slips[index][1]}")
                if frame.fate == "start":
                    events.append(f"destroy_start {sent_index} 0 0")
                if index in port.credit_gaps:
                    events.append("credit_gap {} {} {}".format(sent_index, *port.credit_gaps[index]))
            handle.write("".join(line + "\n" for line in events) + "end\n")

    # Register script
    lines = [banner.rstrip("\n")]

    def read(address, value, mask=0xFFFFFFFF, count=1):
        lines.append(f"read {address:04x} {count}")
        lines.append(" ".join([f"{value:08x} {mask:08x}"] * count))

    read(REGISTER_ID, 0x4A534346)
    read(REGISTER_VERSION, 0x00020000)
    read(REGISTER_SLOTS, querymod.SLOTS)

    # Shadow tables read as zero at power-on, and the banks take turns
    banks = [{}, {}]

    def write_tables(number, q):
        words = querymod.image(q)
        writes = querymod.changes(banks[number % 2], words)
        for address, data in querymod.bursts(writes, words, join=3):
            lines.append(f"write {address:04x} {len(data)}")
            lines.append(hex_words(data).rstrip("\n"))
        banks[number % 2] = words

    # The checker compares these with the frames the senders had sent
    def counters():
        lines.append(f"write {REGISTER_SNAPSHOT:04x} 1")
        lines.append("00000001")
        for p in range(PORTS):
            read(COUNTER_BASE + 16 * p + COUNTER_OFFSETS["lost"], 0, 0, 5)

    def settled(q, engines):
        lines.append(f"poll {REGISTER_STATUS:04x} {COMMIT_PENDING:08x} 00000000 200000")
        if engines:
            read(REGISTER_STATUS, q.query_id << 12 | 0xFF << 16, 0xFFF100)
        else:
            read(REGISTER_STATUS, q.query_id << 12, 0xF100)

    for step in script:
        kind = step[0]
        if kind == "tables":
            write_tables(step[1], queries[step[1]])
        elif kind in ("commit", "commit_only"):
            lines.append(f"commit {queries[step[1]].query_id}")
            if kind == "commit":
                settled(queries[step[1]], False)
        elif kind == "settled":
            settled(queries[step[1]], True)
        elif kind == "refused":
            read(REGISTER_REFUSED, step[1])
        elif kind == "status":
            read(REGISTER_STATUS, step[1], step[2])
        elif kind == "register":
            lines.append(f"write {step[1]:04x} 1")
            lines.append(f"{step[2]:08x}")
        elif kind == "reset":
            lines.append(f"reset {step[1]:x} {step[2]}")
        elif kind == "reset_ctrl":
            lines.append(f"reset_ctrl {step[1]}")
        elif kind == "read":
            read(*step[1:])
        elif kind == "counters":
            counters()
        elif kind == "record":
            lines.append(f"record {step[1]:04x} {step[2]}")
        elif kind in ("start",):
            lines.append(kind)
        elif kind in ("wait_frames", "wait"):
            lines.append(f"{kind} {step[1]}")
        else:
            raise ValueError(f"{name}: unknown script step {kind}")
    lines.append(f"wait_done {case['tail_ns']}")
    lines.append(f"write {REGISTER_SNAPSHOT:04x} 1")
    lines.append("00000001")
    for p in sorted(per_port):
        for key, offset in COUNTER_OFFSETS.items():
            if len(queries) > 1 and key in ("accepted", "host_evaluate", "rejected"):
                continue
            # A live port loses what its trainings take, which only the run
            # log shows, so the checker compares these
            if case["ports"][p].live and key in LIVE_COUNTERS:
                read(COUNTER_BASE + 16 * p + offset, 0, 0)
                continue
            if reset_steps and key in ("accepted", "host_evaluate", "rejected"):
                continue
            # After a data-path reset the checker compares frames and bytes
            # with the frames sent since the reset
            if reset_steps and key in ("frames", "bytes"):
                read(COUNTER_BASE + 16 * p + offset, 0, 0)
                continue
            read(COUNTER_BASE + 16 * p + offset, per_port[p][key] & 0xFFFFFFFF)
        if case.get("frame_errors"):
            read(COUNTER_BASE + 16 * p + FRAME_ERRORS, per_port[p]["frame_errors"])
    lines.append("end")
    with open(os.path.join(directory, "spi.txt"), "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(directory, "tx_credit.txt"), "w", encoding="ascii") as handle:
        handle.write(banner)
        for time, limit in case["credit"]:
            handle.write(f"limit {time} {limit:08x}\n")
        handle.write("end\n")


def main(argv):
    if argv == ["--list"]:
        print("\n".join(CASES))
        return 0
    if len(argv) != 2 or argv[0] not in CASES:
        print("usage: python3 -m scanmodel.cases <case> <directory>, cases: " + " ".join(CASES))
        return 2
    write_case(argv[0], argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
