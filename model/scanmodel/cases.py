"""Case files for the top-level testbench.

Usage: python3 -m scanmodel.cases <case> <directory>
       python3 -m scanmodel.cases --list
"""
import os
import random
import sys

from . import query as querymod
from . import records
from .expect import LossItem, OversizeItem, port_items, switch_bound, write_expect
from .storage import split_stream, with_fate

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


class Port:
    def __init__(self, frames, stops=None, pauses=None):
        self.frames = frames
        self.stops = stops or {}
        self.pauses = pauses or {}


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


def build(name):
    """Queries, ports, SPI steps around the traffic, switches and host credit."""
    orders = querymod.from_dict(ORDERS)
    pending = querymod.from_dict(PENDING)
    shipped = querymod.from_dict(SHIPPED)
    case = {"queries": [orders], "ports": {}, "switch": None, "credit": [(0, 0x7FFFFFFF)],
            "tail_ns": 20000,
            "allow_cut": False, "tx_reset": None}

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
        case["tx_reset"] = 15
        case["allow_cut"] = True
    elif name == "oversize":
        case["queries"] = [shipped]
        case["ports"][1] = Port(oversize_port())
        case["ports"][2] = Port(plain_port(71, 40))
    elif name == "escapes":
        stream = records.stream(escape_records())
        case["ports"][0] = Port(split_stream(stream, frame_lengths(81)))
    else:
        raise KeyError(name)
    return case


CASES = ["smoke", "skip_string", "losses", "crc_twenty", "clock_stop", "query_switch",
         "oversize", "escapes", "tx_reset"]


def hex_words(words, per_line=8):
    return "".join(" ".join(f"{w:08x}" for w in words[i:i + per_line]) + "\n"
                   for i in range(0, len(words), per_line))


def write_case(name, directory):
    case = build(name)
    os.makedirs(directory, exist_ok=True)
    banner = f"generated by python3 -m scanmodel.cases {name}, do not edit\n"
    queries = case["queries"]

    # Expected entries and counters
    items = {}
    switches = []
    totals = {key: 0 for key in COUNTER_OFFSETS}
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
        if case["switch"] is not None:
            bound = switch_bound(port.frames, case["switch"], 8192)
            if bound is not None:
                switches.append((p, queries[1].query_id, bound))
    write_expect(os.path.join(directory, "expect.txt"), queries, items, switches, case["allow_cut"])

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
            events = []
            for index, frame in enumerate(port.frames):
                if id(frame) not in numbering:
                    continue
                sent_index = numbering[id(frame)]
                if index in port.pauses:
                    events.append(f"pause {sent_index} 0 {port.pauses[index]}")
                if index in port.stops:
                    events.append(f"stop {sent_index} {port.stops[index]} 3000")
                if frame.fate == "start":
                    events.append(f"destroy_start {sent_index} 0 0")
            handle.write("".join(line + "\n" for line in events) + "end\n")

    # Register script
    lines = [banner.rstrip("\n")]

    def read(address, value, mask=0xFFFFFFFF, count=1):
        lines.append(f"read {address:04x} {count}")
        lines.append(f"{value:08x} {mask:08x}")

    read(REGISTER_ID, 0x4A534346)
    read(REGISTER_VERSION, 0x00010000)
    read(REGISTER_SLOTS, querymod.SLOTS)
    if len(queries) > 2:
        raise ValueError(f"{name}: the script holds one query switch at most")

    # Shadow tables read as zero at power-on, and the banks take turns
    banks = [{}, {}]

    def write_tables(number, q):
        words = querymod.image(q)
        writes = querymod.changes(banks[number % 2], words)
        for address, data in querymod.bursts(writes, words, join=3):
            lines.append(f"write {address:04x} {len(data)}")
            lines.append(hex_words(data).rstrip("\n"))
        banks[number % 2] = words

    def commit(q):
        lines.append(f"commit {q.query_id}")
        lines.append(f"poll {REGISTER_STATUS:04x} {COMMIT_PENDING:08x} 00000000 200000")
        read(REGISTER_STATUS, q.query_id << 12, 0xF100)

    write_tables(0, queries[0])
    commit(queries[0])
    read(REGISTER_REFUSED, 0)

    # The next query goes into the shadow bank before the traffic, so that the
    # commit itself lands close to the frame that wait_frames names.
    if len(queries) == 2:
        write_tables(1, queries[1])
    lines.append("start")
    if len(queries) == 2:
        lines.append(f"wait_frames {case['switch']}")
        commit(queries[1])
    if case["tx_reset"] is not None:
        lines.append(f"wait_frames {case['tx_reset']}")
        for value in (TRANSMIT_RESET, 0):
            lines.append(f"write {REGISTER_RESET:04x} 1")
            lines.append(f"{value:08x}")
            lines.append("wait 2000")
    lines.append(f"wait_done {case['tail_ns']}")
    lines.append(f"write {REGISTER_SNAPSHOT:04x} 1")
    lines.append("00000001")
    for p in sorted(per_port):
        for key, offset in COUNTER_OFFSETS.items():
            if len(queries) > 1 and key in ("accepted", "host_evaluate", "rejected"):
                continue
            read(COUNTER_BASE + 16 * p + offset, per_port[p][key] & 0xFFFFFFFF)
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
