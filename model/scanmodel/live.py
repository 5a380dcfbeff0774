"""Records that a live port loses while it trains, from the run log."""
from dataclasses import replace

from .expect import LossItem, OversizeItem, RecordItem, port_items
from .resets import COUNTER_BASE, read_port_case

# Training ends within 45.2 us of the release of the port reset, and the
# port aligns on the next /A/ after it
TRAINING_NS = 45200.0

ACCEPTED, HOST, REJECTED, LOST, FRAMES, BYTES = 1, 2, 3, 5, 6, 9


def trainings(log, port):
    """(began, release, rise) of every training of the port. The first one
    begins at the script's start and its release is not logged. A retrain
    begins at its disturbance and is released at the next receive reset
    release."""
    rises = [t for t, level in log.leds.get(port, []) if level == 1]
    found = []
    starts = [(log.start, None)]
    for began, _, _ in log.disturbances.get(port, []):
        release = min((t for t in log.releases.get(port, []) if t >= began), default=None)
        starts.append((began, release))
    for began, release in starts:
        rise = min((t for t in rises if t > (release if release is not None else began)), default=None)
        found.append((began, release, rise))
    return found


def candidates(log, port, began, release, rise):
    """/A/ slots that the port can have aligned on: sent before status_led
    rose, after the release, and not after the first /A/ that follows the
    end of the longest training."""
    slots = [t for t in log.aligns.get(port, []) if (release or began) < t < rise]
    if release is not None:
        late = [t for t in slots if t >= release + TRAINING_NS]
        if late:
            slots = [t for t in slots if t <= late[0]]
    return slots


def predict(frames, stops, log, port, aligned):
    """Items of the port when each training aligned on the /A/ given, with
    the data frames sent between its start and that /A/ lost as gaps"""
    lost = set()
    for (began, _, _), slot in zip(trainings(log, port), aligned):
        lost |= {line[0] for line in log.frame_lines.get(port, []) if began <= line[1] < slot}
    marked = [replace(f, fate="crc") if i in lost and f.fate == "good" else f for i, f in enumerate(frames)]
    return port_items(port, marked, [], stops).items, lost


def refine_live(expectation, case_dir, log, ports, entries):
    """Replaces the expected items of each live port by the prediction. Where
    several /A/ slots are allowed, the loss notice of the capture picks one of
    them, and a capture whose notices match none fails. Returns mismatch
    lines, notes and the frames lost of each port."""
    lines, notes, lost_frames = [], [], {}
    for port in sorted(ports):
        frames, stops = read_port_case(case_dir, port)
        static = {item.sequence: item for item in expectation.ports.get(port, [])
                  if isinstance(item, (RecordItem, OversizeItem))}
        notices = {(e.sequence, int.from_bytes(e.payload[:4], "little")) for e in entries
                   if e.port == port and "loss" in e.flags}
        first_entry = min((e.sequence for e in entries if e.port == port and "loss" not in e.flags), default=None)

        # each training on its own, in order, with the earlier ones chosen
        aligned = []
        for number, (began, release, rise) in enumerate(trainings(log, port)):
            where = f"port {port} training {number} from {began / 1000:.3f} us"
            if rise is None:
                lines.append(f"{where}: status_led never rose")
                break
            slots = candidates(log, port, began, release, rise)
            if not slots:
                lines.append(f"{where}: no /A/ slot sent before status_led rose at {rise / 1000:.3f} us")
                break
            options = []
            for slot in slots:
                items, _ = predict(frames, stops, log, port, aligned + [slot] + [rise] * 9)
                named = {(i.first, i.last) for i in items if isinstance(i, LossItem)}
                firsts = [i.sequence for i in items if isinstance(i, (RecordItem, OversizeItem))]
                options.append((slot, named, firsts[0] if firsts else None))

            # Notices that every allowed slot gives say nothing of the slot
            common = set.intersection(*(named for _, named, _ in options))
            distinct = {frozenset(named) for _, named, _ in options}
            chosen = None
            for slot, named, first in reversed(options):
                if number == 0 and first_entry is not None and first is not None and first > first_entry:
                    continue
                if named - common <= notices:
                    chosen = slot
                    break
            if chosen is None:
                chosen = slots[-1]
                lines.append(f"{where}: the notices of the capture match none of the {len(slots)} /A/ slots "
                             f"before status_led rose at {rise / 1000:.3f} us")
            notes.append(f"{where}: aligned on the /A/ sent {(rise - chosen) / 1000:.3f} us before status_led "
                         f"rose, {len(slots)} /A/ slots allowed, {len(distinct)} distinct predictions")
            aligned.append(chosen)

        items, lost = predict(frames, stops, log, port, aligned + [0.0] * 9)
        lost_frames[port] = lost
        kept = []
        for item in items:
            if isinstance(item, LossItem):
                kept.append(item)
                continue
            known = static.get(item.sequence)
            if known is None or known.data and known.data != item.data:
                lines.append(f"port {port}: seq {item.sequence} is not in the case as predicted")
                continue
            kept.append(known)
        expectation.ports[port] = kept
        named = sum(i.last - i.first + 1 for i in kept if isinstance(i, LossItem))
        notes.append(f"port {port}: {len(lost)} data frames lost while the port trained, "
                     f"{named} records named in loss notices")
    return lines, notes, lost_frames


def check_live_counters(expectation, log, ports, lost_frames, order):
    """Counters of each live port after the run's end against the items and
    the frames that arrived"""
    lines, passed = [], 0
    if log.done is None:
        return [f"port {p} counters: the run did not end" for p in sorted(ports)], 0
    last = {}
    for time, address, value in log.reads:
        port, offset = divmod(address - COUNTER_BASE, 16)
        if port in ports and time > log.done:
            last[port, offset] = value
    for port in sorted(ports):
        items = expectation.ports.get(port, [])
        query = order[0] if len(order) == 1 else None
        outcomes = [i.outcomes.get(query) for i in items if isinstance(i, RecordItem)]
        received = [line for line in log.frame_lines.get(port, []) if not line[6] and line[0] not in lost_frames[port]]
        expected = {LOST: sum(i.last - i.first + 1 for i in items if isinstance(i, LossItem)),
                    FRAMES: len(received), BYTES: sum(line[5] for line in received) & 0xFFFFFFFF}
        if query is not None:
            expected[ACCEPTED] = outcomes.count("accept")
            expected[HOST] = outcomes.count("host") + outcomes.count("malformed")
            expected[REJECTED] = outcomes.count("reject") + outcomes.count("blank")
        for offset, value in sorted(expected.items()):
            if (port, offset) not in last:
                lines.append(f"port {port} counter {offset} not read after the run")
            elif last[port, offset] != value:
                lines.append(f"port {port} counter {offset} reads {last[port, offset]}, expected {value}")
            else:
                passed += 1
    return lines, passed
