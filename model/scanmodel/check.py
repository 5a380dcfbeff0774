"""Compare a captured output link against a case's expected entries.

Usage: python3 -m scanmodel.check <case directory> <capture file> [--log <run directory>]
       python3 -m scanmodel.check --golden <case directory> <capture file to write>
"""
import sys

from .expect import VERDICT_FLAGS as FLAGS
from .expect import LossItem, OversizeItem, RecordItem, ResetItem, golden_entries, read_expect
from .live import align_live, check_live_counters, named_losses, refine_live, resume_times
from .output import capture_of, decode_capture, pack_frames
from .resets import live_ports, refine_resets
from .resets import OUTPUT_FIFO, PORT_HELD_BYTES
from .runlog import read_run_log, run_checks
from .switch import allowed as switch_allowed
from .switch import switch_checks


def read_capture(path):
    """One hex byte per line or per token, one per sampled clock edge."""
    values = []
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, start=1):
            for token in line.split():
                try:
                    value = int(token, 16)
                except ValueError:
                    raise ValueError(f"{path}:{number}: {token!r} is not a hex byte") from None
                if not 0 <= value <= 0xFF:
                    raise ValueError(f"{path}:{number}: {token!r} is not a hex byte")
                values.append(value)
    return bytes(values)


class PortChecker:
    def __init__(self, port, items, entries, order, switches, epochs=None, window=None):
        self.port = port
        self.items = items
        self.entries = entries
        self.epochs = epochs or [0] * len(entries)
        self.epoch = 0
        self.position = 0
        self.order = order
        self.switches = sorted(switches, key=lambda pair: pair[1])
        self.query_index = 0
        self.window = window
        self.passed = 0
        self.failures = []
        self.held = []

    def fail(self, text):
        self.failures.append(f"port {self.port}: {text}")

    def peek(self):
        return self.entries[self.position] if self.position < len(self.entries) else None

    def lowest_index(self, sequence):
        index = self.query_index
        for query_id, bound in self.switches:
            if sequence >= bound and query_id in self.order:
                index = max(index, self.order.index(query_id))
        bounds = self.window(sequence) if self.window else None
        return max(index, bounds[0]) if bounds else index

    def highest_index(self, sequence):
        """Latest query the record may carry under the switch rule, from the
        commit times of the run."""
        bounds = self.window(sequence) if self.window else None
        return min(bounds[1], len(self.order) - 1) if bounds else len(self.order) - 1

    def allowed(self, sequence):
        return self.order[self.lowest_index(sequence):self.highest_index(sequence) + 1]

    def skip_stale(self, sequence):
        """Entries that name a sequence number below the next expected one."""
        while True:
            entry = self.peek()
            if entry is None or entry.sequence >= sequence:
                return
            self.fail(f"unexpected entry ({entry.describe()})")
            self.position += 1

    def take_query(self, entry, sequence):
        lowest = self.lowest_index(sequence)
        highest = self.highest_index(sequence)
        if entry.query_id not in self.order:
            self.fail(f"seq {sequence} carries query ID {entry.query_id}, which was never committed")
            return None
        index = self.order.index(entry.query_id)
        if index < lowest:
            self.fail(f"seq {sequence} carries query ID {entry.query_id}, older than query "
                      f"{self.order[lowest]} already in force")
            return None
        if index > highest:
            self.fail(f"seq {sequence} carries query ID {entry.query_id}, committed after the card "
                      f"had read the record under query {self.order[highest]}")
            return None
        self.query_index = index
        return entry.query_id

    def record(self, item):
        self.skip_stale(item.sequence)
        entry = self.peek()
        allowed = self.allowed(item.sequence)
        if not allowed:
            self.fail(f"seq {item.sequence}: the switch rule leaves no query for it (run log)")

        if entry is None or entry.sequence != item.sequence or entry.flags & {"loss", "oversize"}:
            dropping = [q for q in allowed if item.outcomes.get(q) in ("reject", "blank")]
            if dropping:
                self.query_index = self.order.index(dropping[0])
                self.passed += 1
            else:
                verdicts = ", ".join(f"query {q} {item.outcomes.get(q)}" for q in allowed)
                self.fail(f"seq {item.sequence} missing ({verdicts})")
            return

        self.position += 1
        query_id = self.take_query(entry, item.sequence)
        if query_id is None:
            return
        outcome = item.outcomes.get(query_id)
        if outcome not in FLAGS:
            self.fail(f"seq {item.sequence} returned, but query {query_id} gives {outcome}")
            return
        if entry.flags != FLAGS[outcome]:
            self.fail(f"seq {item.sequence} flags {sorted(entry.flags)}, expected "
                      f"{sorted(FLAGS[outcome])} for {outcome} under query {query_id}")
            return
        if entry.payload != item.data:
            self.fail(f"seq {item.sequence} bytes differ ({len(entry.payload)} returned, "
                      f"{len(item.data)} expected)")
            return
        self.passed += 1

    def oversize(self, item):
        self.skip_stale(item.sequence)
        query_id = None
        for number, (payload, last) in enumerate(item.fragments()):
            entry = self.peek()
            flags = frozenset({"oversize", "last"} if last else {"oversize"})
            if entry is None or entry.sequence != item.sequence or "loss" in entry.flags:
                self.fail(f"seq {item.sequence} oversize fragment {number} missing")
                return
            self.position += 1
            if query_id is None:
                query_id = self.take_query(entry, item.sequence)
                if query_id is None:
                    return
            elif entry.query_id != query_id:
                self.fail(f"seq {item.sequence} fragment {number} changes query ID")
                return
            if entry.flags != flags or entry.payload != payload:
                self.fail(f"seq {item.sequence} oversize fragment {number} is "
                          f"{entry.describe()}, expected length {len(payload)} "
                          f"flags {sorted(flags)}")
                return
        self.passed += 1

    def loss(self, item):
        self.skip_stale(item.first)
        entry = self.peek()
        last = (item.last & 0xFFFFFFFF).to_bytes(4, "little")
        if entry is None or entry.sequence != item.first:
            self.fail(f"loss notice {item.first} to {item.last} missing")
            return
        self.position += 1
        if entry.flags != frozenset({"loss"}) or entry.payload != last:
            self.fail(f"loss notice {item.first} to {item.last} is {entry.describe()}")
            return
        self.passed += 1

    def returned(self, item):
        allowed = self.allowed(item.sequence)
        return not any(item.outcomes.get(q) in ("reject", "blank") for q in allowed)

    def reset(self, item, window):
        """Records and notices of the window up to the first one missing must
        come before the output link restarts, the rest up to a resume point
        are lost without a notice, and the port goes on from that point."""
        matched = None
        for record in window:
            entry = self.peek()
            before = entry is not None and self.epochs[self.position] == self.epoch
            if isinstance(record, LossItem):
                if before and entry.sequence == record.first and "loss" in entry.flags:
                    self.loss(record)
                    matched = record.last
                    continue
                break
            if before and entry.sequence == record.sequence and not entry.flags & {"loss", "oversize"}:
                self.record(record)
                matched = record.sequence
            elif self.returned(record):
                break
        window = [r for r in window if isinstance(r, RecordItem)]
        lost_from = matched + 1 if matched is not None else window[0].sequence if window else item.last + 1
        self.passed += sum(1 for r in window if r.sequence < lost_from and not self.returned(r))
        if item.received is not None:
            held = sum(len(r.data) for r in window
                       if lost_from <= r.sequence < item.received and self.returned(r))
            if held > item.bound:
                self.fail(f"the reset lost seq {lost_from} to {item.received - 1}, received whole, with "
                          f"{held} bytes of returned records, more than the {item.bound} the card can hold")
            self.held.append(held)
        while self.peek() is not None and self.epochs[self.position] == self.epoch:
            self.fail(f"entry ({self.peek().describe()}) after seq {lost_from}, lost at the reset")
            self.position += 1
        self.epoch += 1

        entry = self.peek()
        resumes = [r for r in item.resumes if r >= lost_from and (entry is None or r <= entry.sequence)]
        if resumes:
            resume = resumes[-1]
        else:
            resume = min([r for r in item.resumes if r >= lost_from] or [item.last + 1])
            where = f"seq {entry.sequence}" if entry is not None else "no record"
            self.fail(f"after the reset the port resumes at {where}, not at a frame's first record "
                      f"from seq {lost_from} on ({min(item.resumes)} to {max(item.resumes)})")
        if item.query_id in self.order:
            self.query_index = max(self.query_index, self.order.index(item.query_id))
        for record in window:
            if record.sequence >= resume:
                self.record(record)

    def run(self):
        items = list(self.items)
        while items:
            item = items.pop(0)
            if isinstance(item, ResetItem):
                window = []
                while items and (isinstance(items[0], RecordItem) and items[0].sequence <= item.last
                                 or isinstance(items[0], LossItem) and items[0].first <= item.last):
                    window.append(items.pop(0))
                self.reset(item, window)
            elif isinstance(item, RecordItem):
                self.record(item)
            elif isinstance(item, OversizeItem):
                self.oversize(item)
            elif isinstance(item, LossItem):
                self.loss(item)
        while self.peek() is not None:
            self.fail(f"unexpected entry ({self.peek().describe()})")
            self.position += 1


def compare(expectation, report, windows=None):
    """Lines of mismatches and the pass and fail counts. windows maps a port
    to a function that gives a record's lowest and highest query index."""
    lines = list(report.problems)
    passed = 0
    by_port = {}
    epochs = {}
    restarts = report.restarts or []
    for index, entry in enumerate(report.entries):
        by_port.setdefault(entry.port, []).append(entry)
        epochs.setdefault(entry.port, []).append(sum(1 for r in restarts if r <= index))
    if len(restarts) != expectation.resets:
        lines.append(f"output link numbering restarted {len(restarts)} times, "
                     f"expected {expectation.resets} (data-path resets)")

    held = []
    for port in sorted(set(expectation.ports) | set(by_port)):
        checker = PortChecker(port, expectation.ports.get(port, []), by_port.get(port, []),
                              expectation.order, expectation.switches.get(port, []), epochs.get(port),
                              (windows or {}).get(port))
        checker.run()
        passed += checker.passed
        lines.extend(checker.failures)
        held.append(checker.held)

    # The ports share one output FIFO, so what one port holds beyond its own
    # receive FIFO and rings leaves that much less room for the others
    for number in range(max((len(h) for h in held), default=0)):
        beyond = sum(max(0, h[number] - PORT_HELD_BYTES) for h in held if number < len(h))
        if beyond > OUTPUT_FIFO:
            lines.append(f"data-path reset {number + 1}: the ports lost {beyond} bytes of returned records "
                         f"beyond their receive FIFOs and rings, more than the {OUTPUT_FIFO} of the output FIFO")
    return lines, passed, len(lines)


def golden_capture(expectation):
    """Capture of a card that returns every expected entry, switching query at
    each switch bound and taking the ports in turn."""
    queues = []
    for port, items in sorted(expectation.ports.items()):
        bounds = sorted(expectation.switches.get(port, []), key=lambda pair: pair[1])

        def choose(sequence, bounds=bounds):
            query_id = expectation.order[0]
            for switch_id, bound in bounds:
                if sequence >= bound:
                    query_id = switch_id
            return query_id

        queues.append(golden_entries(port, items, choose, expectation.order))

    # Each part ends at a data-path reset, after which the numbering restarts
    frames = []
    for part in range(max(len(parts) for parts in queues) if queues else 0):
        merged = []
        part_queues = [parts[part] if part < len(parts) else [] for parts in queues]
        while any(part_queues):
            for queue in part_queues:
                if queue:
                    merged.append(queue.pop(0))
        frames += pack_frames(merged)
    return capture_of(frames)


def write_capture(path, capture):
    with open(path, "w", encoding="ascii") as handle:
        handle.write("".join(f"{value:02x}\n" for value in capture))


def main(argv):
    if len(argv) == 3 and argv[0] == "--golden":
        write_capture(argv[2], golden_capture(read_expect(f"{argv[1]}/expect.txt")))
        return 0
    log_dir = None
    if len(argv) == 4 and argv[2] == "--log":
        log_dir = argv[3]
        argv = argv[:2]
    if len(argv) != 2:
        print("usage: python3 -m scanmodel.check [--golden] <case directory> <capture file> "
              "[--log <run directory>]")
        return 2
    try:
        expectation = read_expect(f"{argv[0]}/expect.txt")
        capture = read_capture(argv[1])
    except (OSError, ValueError) as error:
        print(f"check: {error}")
        print("0 passed, 1 failed")
        return 1
    if not capture:
        print("check: the capture is empty")
        print("0 passed, 1 failed")
        return 1

    # The run log fixes where each data-path reset cut the port streams,
    # the switch windows and commit places, and what live ports lost
    report = decode_capture(capture, expectation.allow_cut, expectation.resets > 0)
    refined = []
    windows = None
    switch_lines, switch_passed = [], 0
    live_lines, live_notes, live_passed = [], [], 0
    try:
        live = live_ports(argv[0])
    except OSError as error:
        live, live_lines = set(), [f"check: {error}"]
    if live and log_dir is None:
        live_lines.append(f"check: ports {sorted(live)} send while they train, which needs the run log")
    if log_dir is not None:
        try:
            run_log = read_run_log(log_dir)
        except (OSError, ValueError) as error:
            run_log = None
            refined = [f"check: {error}"]
        aligned, arrivals, lost_frames = {}, None, None
        if run_log is not None and live:
            try:
                aligned, lines_found, live_notes = align_live(argv[0], run_log, live)
                arrivals = resume_times(run_log, live, aligned)
                live_lines += lines_found
            except (OSError, ValueError, IndexError) as error:
                live_lines.append(f"check: live training: {error}")
        if run_log is not None and live:
            try:
                lost_frames = named_losses(argv[0], run_log, live, aligned)
            except (OSError, ValueError, IndexError) as error:
                live_lines.append(f"check: live training: {error}")
        if run_log is not None and expectation.resets:
            try:
                refined = refine_resets(expectation, argv[0], run_log, arrivals, lost_frames)
            except (OSError, ValueError) as error:
                refined = [f"check: {error}"]
        if run_log is not None and live:
            try:
                lines_found, notes_found, lost_frames = refine_live(expectation, argv[0], run_log, live, aligned)
                counter_lines, live_passed = check_live_counters(expectation, run_log, live, lost_frames,
                                                                 expectation.order)
                live_lines += lines_found + counter_lines
                live_notes += notes_found
            except (OSError, ValueError, IndexError) as error:
                live_lines.append(f"check: live training: {error}")
        if run_log is not None:
            try:
                streams, port_windows, switch_lines, switch_passed = switch_checks(
                    argv[0], run_log, expectation)
                windows = {p: (lambda sequence, s=streams[p], w=port_windows[p]: switch_allowed(s, w, sequence))
                           for p in streams}
            except (OSError, ValueError) as error:
                switch_lines = [f"check: switch windows: {error}"]

    lines, passed, failed = compare(expectation, report, windows)
    lines += refined + switch_lines + live_lines
    passed += switch_passed + live_passed
    failed += len(refined) + len(switch_lines) + len(live_lines)
    for note in live_notes:
        print(note)

    # Credit and retrain checks need the testbench's run log
    if log_dir is None:
        print("check: no run log, so the credit, retrain and switch timing checks were not run",
              file=sys.stderr)
    else:
        try:
            log_lines, log_passed, notes = run_checks(capture, log_dir, f"{argv[0]}/expect.txt", lost_frames)
        except (OSError, ValueError) as error:
            log_lines, log_passed, notes = [f"check: {error}"], 0, []
        for note in notes:
            print(note)
        lines += log_lines
        passed += log_passed
        failed += len(log_lines)
    for line in lines:
        print(line)
    if passed == 0 and failed == 0:
        print("check: nothing was expected and nothing was captured")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
