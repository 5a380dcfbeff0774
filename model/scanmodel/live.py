"""Records that a live port loses while it trains, from the run log."""
import os
from dataclasses import dataclass, replace

from .expect import LossItem, OversizeItem, RecordItem, ResetItem, insert_reset, port_items
from .resets import COUNTER_BASE, read_port_case

# Training with 16 credits of frames ends within 65.2 us of the release of
# the port reset, and the port aligns on the next /A/ after it (Design
# specification, "Time to train")
TRAINING_NS = 65200.0

# A slip, or a clock stop too short for the link monitor, makes a lane start
# over without a port reset. The port is then aligned within 73.2 us of the
# disturbance, of which the wait for the next /A/ takes 2.64 us (Design
# specification, "Disturbances during training").
RESTART_NS = 73200.0 - 2640.0

# A frame that a reset of its port cuts is logged as it ends, just before
# the sender logs the disturbance
CUT_NS = 100.0

# status_led rises at least 85 ns and at most 208 ns after the aligning /A/
# has ended on the port's latest lane at the pins (interface, Storage port
# frames)
RISE_EARLIEST_NS = 85.0
RISE_LATEST_NS = 208.0

# The sender logs an /A/ as its slot begins, and the slot's last bit ends
# 22 ns later on the least skewed lane. The latest lane comes up to three
# slots after it.
SLOT_END_NS = 22.0
LANE_SKEW_NS = 60.0

# Fixed delay of the board channel, as in tb/top/lane_channel.v
CHANNEL_BASE_NS = 1.5

ACCEPTED, HOST, REJECTED, LOST, FRAMES, BYTES = 1, 2, 3, 5, 6, 9


def channel_span(case_dir, port):
    """Least and greatest delay of the board channel on the port's lanes, or
    none without channel.txt"""
    path = os.path.join(case_dir, "channel.txt")
    if not os.path.exists(path):
        return 0.0, 0.0
    from .training_check import read_channel
    channel = read_channel(path)
    skews = [skew for (p, _), skew in channel["skews"].items() if p == port]
    jitter = channel["jitter"]
    return (CHANNEL_BASE_NS + (min(skews) - jitter) / 1000.0,
            CHANNEL_BASE_NS + (max(skews) + jitter) / 1000.0)


@dataclass
class Training:
    """One training of a port. It begins at the script's start or at a
    disturbance, and its release is the last release of the port reset
    after that and before the next disturbance (none for the first training,
    whose release is not logged, and none for a slip). A training that the
    next disturbance cuts before status_led rises has cut set to that
    disturbance, and it ends on the /A/ of the training that follows."""
    began: float
    release: float
    rise: float
    cut: float = None
    ended: float = None

    def __iter__(self):
        return iter((self.began, self.release, self.rise))


def trainings(log, port):
    """Every training of the port, in order"""
    rises = sorted(t for t, level in log.leds.get(port, []) if level == 1)
    releases = sorted(log.releases.get(port, []))
    starts = [(log.start, log.start)] + [(began, ended) for began, ended, _ in log.disturbances.get(port, [])]
    found = []
    for number, (began, ended) in enumerate(starts):
        following = starts[number + 1][0] if number + 1 < len(starts) else float("inf")
        release = max((t for t in releases if began <= t < following), default=None) if number else None
        rise = min((t for t in rises if t > (release if release is not None else began)), default=None)
        cut = following if rise is None or following < rise else None
        if cut == float("inf"):
            cut = None
        found.append(Training(began, release, rise, cut, ended))
    return found


def group_end(trained, number):
    """The training that ends the run of cut trainings from number on"""
    while trained[number].cut is not None and number + 1 < len(trained):
        number += 1
    return number


def window(span):
    """Earliest and latest time before the rise of status_led at which the
    sender can have begun the aligning /A/"""
    return (SLOT_END_NS + span[0] + RISE_EARLIEST_NS,
            SLOT_END_NS + LANE_SKEW_NS + span[1] + RISE_LATEST_NS)


def candidates(log, port, trained, number, span):
    """/A/ slots that the port can have aligned on: sent after the last
    release and the last disturbance, within the bound before status_led
    rose, and not after the first /A/ that follows the end of the longest
    training. After a slip in mid-training that end counts from the slip,
    and after a short clock stop from the clock's return."""
    earliest, latest = window(span)
    training = trained[number]
    releases = [t.release for t in trained[:number + 1] if t.release is not None]
    after = max(releases + [training.began])
    slots = [t for t in log.aligns.get(port, []) if after < t and earliest <= training.rise - t <= latest]
    if training.release is not None:
        end = training.release + TRAINING_NS
    elif number:
        end = training.ended + RESTART_NS
    else:
        end = None
    if end is not None:
        late = [t for t in log.aligns.get(port, []) if t >= end]
        if late:
            slots = [t for t in slots if t <= late[0]]
    return slots


def reset_trainings(log, port, trained):
    """For every data-path reset, the trainings of the port that it starts:
    those that begin from its rise up to the port's first rise of
    status_led after its fall."""
    owned = []
    for rise, fall in log.core_resets:
        up = min((t for t, level in log.leds.get(port, []) if level == 1 and t > fall), default=float("inf"))
        owned.append([number for number, training in enumerate(trained) if rise <= training.began <= up])
    return owned


def align_live(case_dir, log, ports):
    """The /A/ slot that each training of each live port aligned on, from
    the bound on the rise of status_led. A training cut by the next
    disturbance takes the /A/ of the training that ends the run. Returns
    {port: [(began, slot)]}, mismatch lines and notes."""
    aligned, lines, notes = {}, [], []
    for port in sorted(ports):
        span = channel_span(case_dir, port)
        earliest, latest = window(span)
        aligned[port] = []
        trained = trainings(log, port)
        for number, training in enumerate(trained):
            where = f"port {port} training {number} from {training.began / 1000:.3f} us"
            last = group_end(trained, number)
            if training.cut is not None and last != number:
                notes.append(f"{where}: cut by the disturbance at {training.cut / 1000:.3f} us before "
                             f"status_led rose, so it ends with training {last}")
            rise = trained[last].rise
            if rise is None:
                lines.append(f"{where}: status_led never rose")
                break
            slots = candidates(log, port, trained, last, span)
            if len(slots) != 1:
                lines.append(f"{where}: {len(slots)} /A/ slots sent {earliest / 1000:.3f} to {latest / 1000:.3f} us "
                             f"before status_led rose at {rise / 1000:.3f} us, where exactly one must be")
                break
            if last == number:
                notes.append(f"{where}: aligned on the /A/ sent {(rise - slots[0]) / 1000:.3f} us before "
                             f"status_led rose, the only one {earliest / 1000:.3f} to {latest / 1000:.3f} us before it")
            aligned[port].append((training.began, slots[0]))
    return aligned, lines, notes


def resume_times(log, ports, aligned):
    """For each live port, the time after which the frames sent after each
    data-path reset reach the card: the aligning /A/ of the last training
    that the reset starts"""
    times = {}
    for port in sorted(ports):
        trained = trainings(log, port)
        slots = aligned.get(port, [])
        times[port] = []
        for owned in reset_trainings(log, port, trained):
            known = [slots[n][1] for n in owned if n < len(slots)]
            times[port].append(known[-1] if known and len(known) == len(owned) else None)
    return times


def predict(frames, stops, log, port, aligned):
    """Items of the port when each training aligned on the /A/ given. The
    data frames sent between the start of a training and that /A/, or the
    next disturbance if it comes first, are lost as gaps, and so is a frame
    that the disturbance cut. The frames of the trainings that a data-path
    reset starts are left to the run that the reset loses. Returns the
    items and the frames lost as gaps and with a reset."""
    trained = trainings(log, port)
    by_reset = {n for owned in reset_trainings(log, port, trained) for n in owned}
    named, unnamed = set(), set()
    for number, (training, slot) in enumerate(zip(trained, aligned)):
        end = training.cut if training.cut is not None else slot
        lines = log.frame_lines.get(port, [])
        lost = {line[0] for line in lines if training.began <= line[1] < end}
        lost |= {line[0] for line in lines if line[6] and line[0] not in stops
                 and training.began - CUT_NS <= line[2] < end}
        if number in by_reset:
            unnamed |= lost
        else:
            named |= lost
    marked = [replace(f, fate="crc") if i in named and f.fate == "good" else f for i, f in enumerate(frames)]
    return port_items(port, marked, [], stops).items, named, unnamed


def named_losses(case_dir, log, ports, aligned):
    """Frames that each live port lost in the trainings that name their
    records, which a data-path reset does not count as received"""
    found = {}
    for port in sorted(ports):
        frames, stops = read_port_case(case_dir, port)
        _, named, _ = predict(frames, stops, log, port, [slot for _, slot in aligned.get(port, [])])
        found[port] = named
    return found


def refine_live(expectation, case_dir, log, ports, aligned):
    """Replaces the expected items of each live port by the prediction from
    the /A/ slots that its trainings aligned on, keeping the data-path resets
    that refine_resets has fixed. Returns mismatch lines, notes and the
    frames each port lost in its trainings."""
    lines, notes, lost_frames = [], [], {}
    for port in sorted(ports):
        frames, stops = read_port_case(case_dir, port)
        static = {item.sequence: item for item in expectation.ports.get(port, [])
                  if isinstance(item, (RecordItem, OversizeItem))}
        resets = [item for item in expectation.ports.get(port, []) if isinstance(item, ResetItem)]
        items, named, unnamed = predict(frames, stops, log, port, [slot for _, slot in aligned.get(port, [])])
        lost_frames[port] = named | unnamed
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
        for reset in resets:
            kept = insert_reset(kept, reset)
        expectation.ports[port] = kept
        count = sum(i.last - i.first + 1 for i in kept if isinstance(i, LossItem))
        notes.append(f"port {port}: {len(named)} data frames lost while the port trained, {count} records named "
                     f"in loss notices, {len(unnamed)} data frames lost in trainings after data-path resets")
    return lines, notes, lost_frames


def check_live_counters(expectation, log, ports, lost_frames, order):
    """Counters of each live port after the run's end against the items and
    the frames that arrived since the last data-path reset"""
    lines, passed = [], 0
    if log.done is None:
        return [f"port {p} counters: the run did not end" for p in sorted(ports)], 0
    last = {}
    for time, address, value in log.reads:
        port, offset = divmod(address - COUNTER_BASE, 16)
        if port in ports and time > log.done:
            last[port, offset] = value
    since = log.core_resets[-1][0] if log.core_resets else float("-inf")
    for port in sorted(ports):
        items = expectation.ports.get(port, [])
        resets = [i for i in items if isinstance(i, ResetItem)]
        resume = resets[-1].last + 1 if resets else 0
        query = order[0] if len(order) == 1 else None
        outcomes = [i.outcomes.get(query) for i in items if isinstance(i, RecordItem) and i.sequence >= resume]
        received = [line for line in log.frame_lines.get(port, [])
                    if not line[6] and line[0] not in lost_frames[port] and line[1] >= since]
        expected = {LOST: sum(i.last - i.first + 1 for i in items if isinstance(i, LossItem) and i.first >= resume),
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
