"""Records lost at a data-path reset and the port counters, from the run log."""
import os
from dataclasses import dataclass, field, replace

from .crc import crc32
from .expect import NEWLINE, LossItem, PortModel, RecordItem, ResetItem, insert_reset
from .storage import TYPE_DATA, Frame

PORTS = 4

# Returned record bytes of one port that the card can hold at a data-path
# reset: its receive FIFO, both rings up to the dispatcher's stop and the
# whole output FIFO, which the four ports share.
RECEIVE_FIFO = 4096
RING_STOP = 16352
OUTPUT_FIFO = 16384
PORT_HELD_BYTES = RECEIVE_FIFO + 2 * RING_STOP
HELD_BYTES = PORT_HELD_BYTES + OUTPUT_FIFO

# A frame whose sender log ends this close before the reset may still be on
# the lanes, so it does not count as received.
LANE_NS = 100.0

# Counter copies are made within 1 us of the SNAPSHOT write. Frames and
# bytes are counted as the frames leave the receive FIFO, so they can be
# behind the link by the FIFO's 16 credits, and lost records are counted in
# order behind both rings, 1022 blocks and records each.
COPY_NS = 1000.0
FIFO_CREDITS = 16
RING_LAG_BYTES = 2 * (RING_STOP + RING_STOP // 16)

COUNTER_BASE = 0x0100
LOST, FRAMES, BYTES = 5, 6, 9


def read_port_case(case_dir, port):
    """Data frames of a port in sending order, with fate "crc" where the CRC
    word is wrong and "start" where the /S/ is destroyed, and the frames at
    which the port goes down, as the slot that is cut."""
    with open(f"{case_dir}/port{port}_frames.txt", encoding="ascii") as handle:
        handle.readline()
        tokens = handle.read().split()
    frames = []
    position = 0
    while tokens[position] != "end":
        if tokens[position] != "frame" or int(tokens[position + 1]) != len(frames):
            raise ValueError(f"port{port}_frames.txt: frame {len(frames)} cannot be read")
        count = int(tokens[position + 4])
        position += 10
        words = [int(token, 16) for token in tokens[position:position + count]]
        position += count
        body = b"".join(word.to_bytes(4, "little") for word in words[:-1])
        head = words[0]
        length = head & 0x3FF
        frames.append(Frame(head >> 10 & 3, length, head >> 12 & 1, head >> 13 & 0x1FF, words[1], words[2],
                            words[3], body[16:16 + length], "good" if crc32(body) == words[-1] else "crc"))

    with open(f"{case_dir}/port{port}_events.txt", encoding="ascii") as handle:
        handle.readline()
        tokens = handle.read().split()
    stops = {}
    for position in range(0, len(tokens) - 1, 4):
        kind, frame, slot = tokens[position], int(tokens[position + 1]), int(tokens[position + 2])
        if kind == "destroy_start":
            frames[frame] = replace(frames[frame], fate="start")
        elif kind in ("stop", "slip"):
            stops[frame] = slot
        elif kind == "await_reset":
            stops.setdefault(frame, 0)
    return frames, stops


def live_ports(case_dir):
    """Ports whose sender goes on sending while the port trains"""
    found = set()
    for port in range(PORTS):
        # a case without event files, such as the merger's, has no live port
        path = f"{case_dir}/port{port}_events.txt"
        if not os.path.exists(path):
            continue
        with open(path, encoding="ascii") as handle:
            handle.readline()
            if "live_training" in handle.read().split():
                found.add(port)
    return found


def records_started(frames, index):
    """Records that start before the first byte of frames[index], or in the
    whole stream when index is past the last frame."""
    if index < len(frames):
        return frames[index].record_count
    last = frames[-1]
    starts = sum(1 for i in range(1, last.length) if last.payload[i - 1] == NEWLINE)
    return last.record_count + starts + (1 if last.first_valid and last.first_offset == 0 else 0)


@dataclass
class Epoch:
    """Counting since a data-path reset: the frames the card counts, as
    (sender's end time, length, credits), and the loss notices, as (good
    frames before, good frames after, records named)."""
    began: float
    frames: list = field(default_factory=list)
    notices: list = field(default_factory=list)


def port_epochs(frames, stops, sent, numbers, resets, lost=()):
    """Epochs of one port. sent is the sender's log of data frames, in order,
    numbers their indices in the case, and resets the (rise, fall) of every
    data-path reset. lost holds the frames that a live port lost in its
    trainings, which count as gaps."""
    epochs = [Epoch(0.0)]
    model = PortModel(0, [])
    pending = list(resets)
    for index, (began, ended, credit_count, _, _, cut) in zip(numbers, sent):
        frame = frames[index]
        if credit_count != frame.credit_count & 0xFFFFFFFF:
            raise ValueError(f"sender log frame {index} has credit count {credit_count}, "
                             f"the case {frame.credit_count}")
        while pending and pending[0][0] <= began:
            epochs.append(Epoch(pending.pop(0)[0]))
            model = PortModel(0, [])
        epoch = epochs[-1]
        before = len(epoch.frames)
        known = len(model.items)

        stop = stops.get(index)
        if stop is not None or index in lost:
            model.gap()
        if stop or cut or index in lost:
            pass
        elif frame.fate == "good":
            model.good_frame(frame)
            epoch.frames.append((ended, frame.length, frame.credits))
        elif frame.fate == "crc":
            model.gap()

        for item in model.items[known:]:
            if isinstance(item, LossItem):
                epoch.notices.append((before, len(epoch.frames), item.last - item.first + 1))
    while pending:
        epochs.append(Epoch(pending.pop(0)[0]))
    return epochs


def refine_resets(expectation, case_dir, log, arrivals=None, lost=None):
    """Replace the window of every data-path reset with what the run log
    fixes: the port resumes at the first record that starts in the frames
    sent after the reset, and the lost records run back from the record in
    flight at the reset over no more returned bytes than the card holds.
    arrivals maps a live port to the time of each reset from which its
    frames reach the card, the /A/ that it aligned on after the reset, and
    lost to the frames it lost in a training before the reset. Returns lines
    of problems."""
    lines = []
    for port, items in expectation.ports.items():
        resets = [item for item in items if isinstance(item, ResetItem)]
        if not resets:
            continue
        if len(log.core_resets) != len(resets):
            lines.append(f"port {port}: {len(log.core_resets)} data-path resets in the run log, "
                         f"{len(resets)} in the case")
            continue
        frames, _ = read_port_case(case_dir, port)
        sent = dict(zip(log.frame_numbers.get(port, []), log.frames.get(port, [])))
        records = [item for item in items if isinstance(item, RecordItem)]
        total = records_started(frames, len(frames))
        kept = [item for item in items if not isinstance(item, ResetItem)]

        # A window never reaches back past the point where the last reset resumed
        floor = 0
        times = (arrivals or {}).get(port, [None] * len(resets))
        for item, (rise, _), arrival in zip(resets, log.core_resets, times):
            received = [i for i, f in sorted(sent.items()) if f[1] <= rise - LANE_NS and not f[5]
                        and i not in (lost or {}).get(port, ())]
            if received:
                last = received[-1]
                in_flight = records_started(frames, last + 1)
                if frames[last].payload[-1:] != bytes([NEWLINE]):
                    in_flight -= 1
            else:
                in_flight = 0
            # Frames that a live port sends before it aligns again are lost
            if port in (arrivals or {}) and arrival is None:
                lines.append(f"port {port}: no aligning /A/ after the data-path reset at {rise / 1000:.3f} us")
                continue
            after = [i for i, f in sorted(sent.items()) if f[0] >= (arrival or rise) and not f[5]
                     and frames[i].fate == "good" and frames[i].first_valid]
            resume = frames[after[0]].record_count if after else total

            # The window reaches back over at most HELD_BYTES of returned records
            bound = 0 if item.drained else HELD_BYTES
            first = in_flight
            held = 0
            for record in reversed([r for r in records if floor <= r.sequence < in_flight]):
                returned = any(o in ("accept", "host", "malformed") for o in record.outcomes.values())
                if returned and held + len(record.data) > bound:
                    break
                held += len(record.data) if returned else 0
                first = record.sequence
            refined = ResetItem(min(first, resume), resume - 1, item.query_id, (resume,), item.drained,
                                in_flight, bound)

            # A notice can leave before the reset only for a gap that the
            # card had found by then, which names no record past the one in
            # flight. Later notices of the window fall in the reset's run.
            kept = [i for i in kept if not (isinstance(i, LossItem) and in_flight < i.first <= refined.last
                                            and i.first >= refined.first)]
            kept = insert_reset(kept, refined)
            floor = resume
        expectation.ports[port] = kept
    return lines


def counter_reads(log):
    """Counter values read after each SNAPSHOT, as (snapshot ns, port, offset,
    value), for the offsets that the model gives. A data-path reset clears
    the copies, so a read after one and before the next SNAPSHOT is left out."""
    reads = []
    for time, address, value in log.reads:
        earlier = [s for s in log.snapshots if s <= time]
        port, offset = divmod(address - COUNTER_BASE, 16)
        if not earlier or any(earlier[-1] < rise <= time for rise, _ in log.core_resets):
            continue
        if 0 <= port < PORTS and offset in (LOST, FRAMES, BYTES):
            reads.append((earlier[-1], port, offset, value))
    return reads


def check_counters(case_dir, log, lost=None):
    """Every read of lost, frames and bytes against the frames that the sender
    had sent when the counters were copied. After the run's end the copy is
    exact. Before it a frame may be counted or not while its end lies within
    the copy window, frames and bytes must come from the same frames, the
    count may lag by the receive FIFO, and lost must be a whole number of
    notices, lagging by at most the rings. lost maps a live port to the
    frames it lost in its trainings, without which its reads fail."""
    lines = []
    passed = 0
    reads = counter_reads(log)
    if not reads:
        return lines, passed
    epochs = {}
    live = live_ports(case_dir)
    for port in range(PORTS):
        frames, stops = read_port_case(case_dir, port)
        epochs[port] = port_epochs(frames, stops, log.frames.get(port, []), log.frame_numbers.get(port, []),
                                   log.core_resets, (lost or {}).get(port, set()))

    values = {}
    for snapshot, port, offset, value in reads:
        values.setdefault((snapshot, port), {})[offset] = value
    for (snapshot, port), read in sorted(values.items()):
        if port in live and port not in (lost or {}):
            lines.append(f"port {port} counters at {snapshot / 1000:.3f} us: the frames that the live port "
                         f"lost in its trainings are not known")
            continue
        if set(read) != {LOST, FRAMES, BYTES}:
            lines.append(f"port {port} counters at {snapshot / 1000:.3f} us: lost, frames and bytes "
                         f"are not all read")
            continue
        epoch = [e for e in epochs[port] if e.began <= snapshot][-1]
        ends = [f[0] for f in epoch.frames]
        exact = log.done is not None and snapshot >= log.done
        if exact:
            low = high = len(ends)
        else:
            high = sum(1 for end in ends if end <= snapshot + COPY_NS + LANE_NS)
            low = sum(1 for end in ends if end <= snapshot - COPY_NS)
            credits = 0
            while low > 0 and credits + epoch.frames[low - 1][2] <= FIFO_CREDITS:
                credits += epoch.frames[low - 1][2]
                low -= 1
        offsets = [0]
        for _, length, _ in epoch.frames:
            offsets.append(offsets[-1] + length)

        frames_read, bytes_read, lost_read = read[FRAMES], read[BYTES], read[LOST]
        where = f"port {port} counters at {snapshot / 1000:.3f} us"
        if not low <= frames_read <= high:
            lines.append(f"{where}: frames {frames_read}, expected {low} to {high}")
            continue
        if bytes_read != offsets[frames_read] & 0xFFFFFFFF:
            lines.append(f"{where}: bytes {bytes_read}, expected {offsets[frames_read]} for "
                         f"{frames_read} frames")
            continue

        # lost is a sum of whole notices in order, between the ones the
        # collector must have reached and the ones the link had revealed
        sums = [0]
        for _, _, named in epoch.notices:
            sums.append(sums[-1] + named)
        if exact:
            least = most = sums[-1]
        else:
            reached = offsets[low] - RING_LAG_BYTES
            least = sums[sum(1 for _, after, _ in epoch.notices if offsets[after] <= reached)]
            most = sums[sum(1 for before, _, _ in epoch.notices if before <= high)]
        if lost_read not in sums or not least <= lost_read <= most:
            lines.append(f"{where}: lost {lost_read}, expected {least} to {most} in whole notices")
            continue
        passed += 1
    return lines, passed
