"""Entries the card must return on each port, from what the storage side sent."""
from dataclasses import dataclass, field

from .output import FRAGMENT, MAX_RECORD, Entry, loss_notice
from .record import evaluate
from .storage import TYPE_DATA

NEWLINE = 0x0A

VERDICT_FLAGS = {
    "accept": frozenset(),
    "host": frozenset({"host_evaluate"}),
    "malformed": frozenset({"host_evaluate", "malformed"}),
}


@dataclass
class RecordItem:
    sequence: int
    data: bytes
    outcomes: dict          # query ID to accept, reject, host, malformed or blank


@dataclass
class OversizeItem:
    sequence: int
    data: bytes
    complete: bool

    def fragments(self):
        """(payload, last) of every fragment. A record cut by a loss ends with an
        empty last fragment, and a whole one with its remainder, which is empty
        when its length is a multiple of 4096."""
        whole = len(self.data) // FRAGMENT
        pieces = [(self.data[i * FRAGMENT:(i + 1) * FRAGMENT], False) for i in range(whole)]
        tail = self.data[whole * FRAGMENT:] if self.complete else b""
        return pieces + [(tail, True)]


@dataclass
class LossItem:
    first: int
    last: int


@dataclass
class ResetItem:
    """A data-path reset. Records first to last may be lost without a notice,
    in one run that ends just before one of the resume points, and every
    record returned after the output link restarts carries query_id or a
    later query. A drained reset comes after the card has sent everything it
    received. From the run log come received, the first record that the card
    had not received whole, and bound, the returned bytes before it that the
    reset may lose."""
    first: int
    last: int
    query_id: int
    resumes: tuple
    drained: bool = False
    received: int = None
    bound: int = None


@dataclass
class PortModel:
    """The card's receive side of one port, at the level of frames and records."""
    port: int
    queries: list
    items: list = field(default_factory=list)
    dropping: bool = True
    next_sequence: int = None
    current: bytearray = field(default_factory=bytearray)
    expected_bytes: int = None
    unfixed: list = field(default_factory=list)
    frame_errors: int = 0

    def in_flight(self):
        return len(self.current) > 0

    def gap(self):
        if self.in_flight():
            if len(self.current) > MAX_RECORD:
                self.items.append(OversizeItem(self.next_sequence, bytes(self.current), False))
            self.items.append(LossItem(self.next_sequence, self.next_sequence))
            self.next_sequence += 1
            self.current = bytearray()
        self.dropping = True

    def good_frame(self, frame):
        if self.expected_bytes is not None and frame.byte_count != self.expected_bytes:
            self.frame_errors += 1
            self.gap()
        self.expected_bytes = (frame.byte_count + frame.length) & 0xFFFFFFFF

        payload = frame.payload if frame.type == TYPE_DATA else b""
        if self.dropping:
            start = frame.record_count
            if self.next_sequence is not None and start > self.next_sequence:
                self.items.append(LossItem(self.next_sequence, start - 1))
            self.next_sequence = start
            if frame.type != TYPE_DATA or not frame.first_valid:
                return
            payload = payload[frame.first_offset:]
            self.dropping = False

        for byte in payload:
            if byte == NEWLINE:
                self.finish()
            else:
                self.current.append(byte)

    def finish(self):
        data = bytes(self.current)
        self.current = bytearray()
        if len(data) > MAX_RECORD:
            self.items.append(OversizeItem(self.next_sequence, data, True))
        else:
            outcomes = {}
            for query in self.queries:
                verdict = evaluate(data, query)
                if not verdict.fixed:
                    self.unfixed.append((self.next_sequence, verdict.note))
                outcomes[query.query_id] = verdict.outcome
            self.items.append(RecordItem(self.next_sequence, data, outcomes))
        self.next_sequence += 1


def port_items(port, frames, queries, stops=None):
    """Expected items of a port. frames are the data frames in sending order with
    their fates, and stops maps a frame index to the slot after which the port
    clock stops (0 before the frame's /S/)."""
    stops = stops or {}
    model = PortModel(port, queries)
    for index, frame in enumerate(frames):
        stop = stops.get(index)
        if stop is not None:
            model.gap()
            if stop > 0:
                continue

        if frame.fate == "good":
            model.good_frame(frame)
        elif frame.fate in ("payload", "crc", "extra"):
            model.frame_errors += 1
            model.gap()
        elif frame.fate == "start":
            model.frame_errors += 1
        # A dropped frame, or one without its /S/, is never seen, so the next
        # header's byte_count shows the gap.
    return model


def switch_bound(frames, index, slack_bytes):
    """Sequence number from which a query committed while frame index was being
    sent must be in force: the first record starting slack_bytes or more after
    that frame's end."""
    if index >= len(frames):
        return None
    frame = frames[index]
    limit = frame.byte_count + frame.length + slack_bytes
    for later in frames[index + 1:]:
        if later.byte_count >= limit and later.first_valid:
            return later.record_count
    return None


def reset_window(frames, lost_bytes, resume_frames, query_id):
    """ResetItem of a data-path reset on a port without errors. Every record
    that ends after stream byte lost_bytes may be lost, and the port resumes
    at the first record start at or after the start of one of resume_frames,
    because the first good header after the reset sets the numbering."""
    ends = []
    position = 0
    for frame in frames:
        for offset, byte in enumerate(frame.payload):
            if byte == NEWLINE:
                ends.append(position + offset)
        position += frame.length
    first = sum(1 for end in ends if end < lost_bytes)

    # A frame without a record start resumes at the next frame's first record
    resumes = sorted({frames[i].record_count for i in resume_frames if i < len(frames)})
    resumes = [r for r in resumes if r >= first and r < len(ends)]
    if not resumes:
        return None
    return ResetItem(first, resumes[-1] - 1, query_id, tuple(resumes))


def insert_reset(items, reset):
    """Items with the reset placed ahead of the first record it may lose."""
    for index, item in enumerate(items):
        sequence = item.first if isinstance(item, (LossItem, ResetItem)) else item.sequence
        if sequence >= reset.first:
            return items[:index] + [reset] + items[index:]
    return items + [reset]


def write_expect(path, queries, ports, switches=(), allow_cut=False):
    """ports maps a port number to its list of items, switches are (port, query
    ID, first sequence bound)."""
    with open(path, "w", encoding="ascii") as handle:
        handle.write("queries " + " ".join(str(q.query_id) for q in queries) + "\n")
        handle.write(f"allow_cut {int(allow_cut)}\n")
        for port, query_id, bound in switches:
            handle.write(f"switch {port} {query_id} {bound}\n")
        for port in sorted(ports):
            for item in ports[port]:
                if isinstance(item, RecordItem):
                    outcomes = ",".join(f"{q}:{o}" for q, o in item.outcomes.items())
                    returned = any(o in ("accept", "host", "malformed") for o in item.outcomes.values())
                    data = item.data.hex() if returned else ""
                    handle.write(f"record {port} {item.sequence} {outcomes} {data or '-'}\n")
                elif isinstance(item, OversizeItem):
                    state = "complete" if item.complete else "cut"
                    handle.write(f"oversize {port} {item.sequence} {state} {item.data.hex()}\n")
                elif isinstance(item, ResetItem):
                    resumes = ",".join(str(r) for r in item.resumes)
                    drained = " drained" if item.drained else ""
                    handle.write(f"core_reset {port} {item.first} {item.last} {item.query_id} {resumes}{drained}\n")
                else:
                    handle.write(f"loss {port} {item.first} {item.last}\n")


@dataclass
class Expectation:
    order: list
    allow_cut: bool
    switches: dict          # port to list of (query ID, bound)
    ports: dict             # port to list of items
    resets: int = 0         # data-path resets, so output link restarts
    commit_places: list = field(default_factory=list)   # (commit, port, after frame, before frame)


def read_expect(path):
    expectation = Expectation([], False, {}, {})
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "queries":
                    expectation.order = [int(f) for f in fields[1:]]
                elif kind == "allow_cut":
                    expectation.allow_cut = bool(int(fields[1]))
                elif kind == "switch":
                    port, query_id, bound = (int(f) for f in fields[1:4])
                    expectation.switches.setdefault(port, []).append((query_id, bound))
                elif kind == "record":
                    port, sequence = int(fields[1]), int(fields[2])
                    outcomes = {}
                    for pair in fields[3].split(","):
                        query_id, outcome = pair.split(":")
                        outcomes[int(query_id)] = outcome
                    data = b"" if fields[4] == "-" else bytes.fromhex(fields[4])
                    expectation.ports.setdefault(port, []).append(RecordItem(sequence, data, outcomes))
                elif kind == "oversize":
                    port, sequence = int(fields[1]), int(fields[2])
                    if fields[3] not in ("complete", "cut"):
                        raise ValueError(fields[3])
                    item = OversizeItem(sequence, bytes.fromhex(fields[4]), fields[3] == "complete")
                    expectation.ports.setdefault(port, []).append(item)
                elif kind == "loss":
                    port, first, last = (int(f) for f in fields[1:4])
                    expectation.ports.setdefault(port, []).append(LossItem(first, last))
                elif kind == "commit":
                    expectation.commit_places.append(tuple(int(f) for f in fields[1:5]))
                elif kind == "retrain_limit_us":
                    float(fields[1])
                elif kind == "cut_every_line":
                    int(fields[1])
                elif kind == "core_reset":
                    port, first, last, query_id = (int(f) for f in fields[1:5])
                    resumes = tuple(int(r) for r in fields[5].split(","))
                    if fields[6:] not in ([], ["drained"]):
                        raise ValueError(fields[6])
                    item = ResetItem(first, last, query_id, resumes, fields[6:] == ["drained"])
                    expectation.ports.setdefault(port, []).append(item)
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError) as error:
                raise ValueError(f"{path}:{number}: cannot read line ({error})") from None
    if not expectation.order:
        raise ValueError(f"{path}: no queries line")
    expectation.resets = max((sum(isinstance(i, ResetItem) for i in items)
                              for items in expectation.ports.values()), default=0)
    return expectation


def golden_entries(port, items, choose, order=()):
    """Entries of a card that gets everything right, where choose(sequence)
    gives the query ID each record is evaluated under and order lists the
    committed queries. The result has one list for each run of the output
    link, since a data-path reset restarts it. At the reset this card resumes
    at the first resume point and loses nothing before it, and later records
    carry at least the reset's query."""
    parts = [[]]
    resume = None
    floor = None
    for item in items:
        if isinstance(item, ResetItem):
            resume = item.resumes[0]
            floor = item.query_id
            continue
        sequence = item.first if isinstance(item, LossItem) else item.sequence
        if resume is not None and sequence >= resume:
            parts.append([])
            resume = None
        entries = parts[-1]
        if isinstance(item, LossItem):
            entries.append(loss_notice(port, item.first, item.last))
            continue
        query_id = choose(item.sequence)
        if floor is not None and len(parts) > 1 and order.index(query_id) < order.index(floor):
            query_id = floor
        if isinstance(item, OversizeItem):
            for payload, last in item.fragments():
                names = {"oversize", "last"} if last else {"oversize"}
                entries.append(Entry(port, item.sequence, query_id, frozenset(names), payload))
        else:
            outcome = item.outcomes[query_id]
            if outcome in VERDICT_FLAGS:
                entries.append(Entry(port, item.sequence, query_id, VERDICT_FLAGS[outcome], item.data))
    return parts
