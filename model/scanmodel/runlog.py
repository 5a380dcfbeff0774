"""Credit and retrain checks on the testbench's run log."""
import bisect
import os
from dataclasses import dataclass, field

from .codec import K27_7, K29_7
from .crc import crc32
from .lanes import capture_slots
from .output import LANES, TYPE_DATA
from .resets import check_counters
from .storage import MAX_PAYLOAD

# Receive FIFO of a storage port in credits, and a port's full framed rate in
# bytes per ns (512 bytes in 136 slots of 20 ns, 188.2 MB/s)
PORT_WINDOW = 16
FRAMED_RATE = 512 / (136 * 20.0)
SAMPLE_NS = 2.0

# Idle time after which a receiver drops a part message, 12 bits of 64 ns
CREDIT_GAP_NS = 12 * 64.0


@dataclass
class RunLog:
    samples: list = field(default_factory=list)       # (capture index, ns)
    host: list = field(default_factory=list)          # (ns, credit_limit)
    tx_releases: list = field(default_factory=list)   # ns
    credit_gaps: list = field(default_factory=list)   # (port, release, rise, fall), -1 without a message
    leds: dict = field(default_factory=dict)          # port to [(ns, level)]
    retrains: list = field(default_factory=list)      # (port, began, ended, rose)
    frames: dict = field(default_factory=dict)        # port to [(began, ended, count, credits, length, cut)]
    credits: dict = field(default_factory=dict)       # port to [(began, ended, limit)]
    syncs: dict = field(default_factory=dict)         # port to [(began, credit_count)]
    disturbances: dict = field(default_factory=dict)  # port to [(began, ended, keep)]
    frame_numbers: dict = field(default_factory=dict)  # port to the case index of each logged frame
    cuts: dict = field(default_factory=dict)          # port to [(ns, characters, idle ns)]
    core_resets: list = field(default_factory=list)   # (rise, fall)
    snapshots: list = field(default_factory=list)     # ns of the completing SCK edge
    reads: list = field(default_factory=list)         # (ns, address, value)
    done: float = None                                # end of wait_done
    frame_lines: dict = field(default_factory=dict)   # port to [(index, began, ended, count, credits, length, cut)]
    commits: list = field(default_factory=list)       # (ns of the completing SCK edge, query ID)
    start: float = None                               # the script's start step
    releases: dict = field(default_factory=dict)      # port to [ns] of every receive reset release
    sync_frames: dict = field(default_factory=dict)   # port to [(began, case index of the data frame)]
    aligns: dict = field(default_factory=dict)        # port to [ns] of /A/ slots sent while not aligned
    gap_tests: dict = field(default_factory=dict)     # port to [(began, characters, gap ns, resumed, limit)]


def read_run_log(directory):
    """tb_log.txt and port<p>_log.txt of one run."""
    log = RunLog()
    files = [("tb", f"{directory}/tb_log.txt")] + [(p, f"{directory}/port{p}_log.txt") for p in range(4)]
    for owner, path in files:
        with open(path, encoding="ascii") as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    kind = fields[0]
                    values = [float(f) for f in (fields[1:2] if kind == "read" else fields[1:])]
                    if owner == "tb" and kind == "sample":
                        log.samples.append((int(values[0]), values[1]))
                    elif owner == "tb" and kind == "host":
                        log.host.append((values[0], int(values[1])))
                    elif owner == "tb" and kind == "tx_release":
                        log.tx_releases.append(values[0])
                    elif owner == "tb" and kind == "credit_gap":
                        log.credit_gaps.append((int(values[0]), values[1], values[2], values[3]))
                    elif owner == "tb" and kind == "led":
                        log.leds.setdefault(int(values[0]), []).append((values[2], int(values[1])))
                    elif owner == "tb" and kind == "retrain":
                        log.retrains.append((int(values[0]), values[1], values[2], values[3]))
                    elif owner == "tb" and kind == "commit":
                        log.commits.append((values[0], int(values[1])))
                    elif owner == "tb" and kind in ("granted", "core_release", "ctrl_release"):
                        continue
                    elif owner == "tb" and kind == "core_reset":
                        log.core_resets.append((values[0], values[1]))
                    elif owner == "tb" and kind == "snapshot":
                        log.snapshots.append(values[0])
                    elif owner == "tb" and kind == "read":
                        log.reads.append((values[0], int(fields[2], 16), int(fields[3], 16)))
                    elif owner == "tb" and kind == "done":
                        log.done = values[0]
                    elif owner == "tb" and kind == "start":
                        log.start = values[0]
                    elif owner != "tb" and kind == "frame":
                        log.frames.setdefault(owner, []).append(
                            (values[1], values[2], int(values[3]), int(values[4]), int(values[5]), int(values[6])))
                        log.frame_numbers.setdefault(owner, []).append(int(values[0]))
                        log.frame_lines.setdefault(owner, []).append(
                            (int(values[0]), values[1], values[2], *(int(v) for v in values[3:7])))
                    elif owner != "tb" and kind == "sync":
                        log.syncs.setdefault(owner, []).append((values[1], int(values[2])))
                        log.sync_frames.setdefault(owner, []).append((values[1], int(values[0])))
                    elif owner != "tb" and kind == "align":
                        log.aligns.setdefault(owner, []).append(values[0])
                    elif owner != "tb" and kind == "gap_test":
                        log.gap_tests.setdefault(owner, []).append(
                            (values[0], int(values[1]), values[2], values[3], int(values[4])))
                    elif owner != "tb" and kind == "credit":
                        log.credits.setdefault(owner, []).append((values[0], values[1], int(values[2])))
                    elif owner != "tb" and kind == "disturbance":
                        log.disturbances.setdefault(owner, []).append((values[0], values[1], int(values[2])))
                    elif owner != "tb" and kind == "cut":
                        log.cuts.setdefault(owner, []).append((values[0], int(values[1]), values[2]))
                    elif owner != "tb" and kind == "access":
                        log.releases.setdefault(owner, []).append(values[0])
                    elif owner != "tb" and kind == "wait":
                        continue
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError) as error:
                    raise ValueError(f"{path}:{number}: cannot read line ({error})") from None
    if not log.samples:
        raise ValueError(f"{directory}/tb_log.txt: no sample times")
    return log


def output_frames(capture):
    """(capture index of /S/, type, length, byte_count) of every frame with a
    good CRC, resent ones included."""
    frames = []
    words = None
    start = 0
    for slot in capture_slots(capture, LANES):
        control = not slot.error and all(slot.kflags) and len(set(slot.data)) == 1
        if slot.error:
            words = None
        elif control and slot.data[0] == K27_7:
            words, start = [], slot.time
        elif words is not None and not any(slot.kflags):
            words.append(slot.data)
        elif words is not None and control and slot.data[0] == K29_7 and len(words) >= 2:
            body = b"".join(words[:-1])
            if crc32(body).to_bytes(4, "little") + bytes(4) == words[-1]:
                header = words[0]
                frames.append((start, header[2], int.from_bytes(header[0:2], "little"),
                               int.from_bytes(header[4:8], "little")))
            words = None
        else:
            words = None
    return frames


def sample_time(samples, index):
    """Time of a capture sample. The log holds every gap in the clock, so the
    samples after a logged one follow it at the sampling period."""
    position = bisect.bisect_right(samples, (index, float("inf"))) - 1
    if position < 0:
        raise ValueError(f"capture sample {index} comes before the first logged sample")
    base, base_time = samples[position]
    return base_time + (index - base) * SAMPLE_NS


def within(limit, used, amount):
    """A cumulative limit allows amount more after used, modulo 2**32."""
    room = (limit - used) & 0xFFFFFFFF
    return room < 1 << 31 and room >= amount


def check_host_credit(capture, log):
    """Every output data frame starts within the last credit_limit that had
    reached the card, and none starts after a transmit reset before a fresh
    message."""
    lines = []
    checked = 0
    host_times = [t for t, _ in log.host]
    for index, frame_type, length, byte_count in output_frames(capture):
        if frame_type != TYPE_DATA:
            continue
        began = sample_time(log.samples, index)
        last = bisect.bisect_right(host_times, began) - 1
        limit = log.host[last][1] if last >= 0 else 0
        releases = [t for t in log.tx_releases if t <= began and (last < 0 or t > host_times[last])]
        checked += 1
        if releases:
            lines.append(f"output credit: frame at byte_count {byte_count} starts at {began / 1000:.3f} us, "
                         f"after the transmit reset released at {releases[-1] / 1000:.3f} us and before "
                         f"a fresh credit message")
        elif not within(limit, byte_count, length):
            lines.append(f"output credit: frame at byte_count {byte_count} of {length} bytes starts at "
                         f"{began / 1000:.3f} us beyond the host's credit_limit {limit}")
    if not checked:
        lines.append("output credit: no data frame to check")
    return lines, checked - len(lines)


def check_port_credit(log):
    """Every credit message to a storage sender stays within the receive FIFO
    beyond the credits that the sender's headers had counted when the message
    began. A frame lost on the link still counts, because the next header
    carries it, and so does a sync frame's count."""
    lines = []
    checked = 0
    for port in sorted(set(log.credits) | set(log.frames)):
        headers = sorted([(f[0], f[2] + f[3]) for f in log.frames.get(port, [])] + log.syncs.get(port, []))
        starts = [began for began, _ in headers]
        reached = []
        high = 0
        for _, count in headers:
            high = max(high, count)
            reached.append(high)
        for began, _, limit in log.credits.get(port, []):
            last = bisect.bisect_left(starts, began) - 1
            used = reached[last] if last >= 0 else 0
            checked += 1
            if not within(used + PORT_WINDOW, limit, 0):
                lines.append(f"port {port} credit: limit {limit} sent at {began / 1000:.3f} us is more than "
                             f"{PORT_WINDOW} credits beyond the {used} of the frames sent")
    if not checked:
        lines.append("port credit: no credit message to check")
    return lines, checked - len(lines)


def check_credit_gap(log):
    """After every transmit reset, every storage credit line stays high for at
    least 12 bits before its next start bit. The gap is counted from the
    release, or from the line's last rise when that comes later."""
    lines = []
    notes = []
    passed = 0
    checked = 0
    for port, release, rise, fall in log.credit_gaps:
        if fall < 0:
            notes.append(f"port {port} credit gap: no message after the transmit reset released at "
                         f"{release / 1000:.3f} us, not checked")
            continue
        gap = fall - max(release, rise)
        checked += 1
        if gap < CREDIT_GAP_NS:
            lines.append(f"port {port} credit gap: start bit {gap:.1f} ns after the transmit reset released "
                         f"at {release / 1000:.3f} us, {CREDIT_GAP_NS:.0f} ns needed")
        else:
            passed += 1

    # Every release that the host saw must have been watched on every port
    for release in log.tx_releases:
        for port in range(4):
            if not any(p == port and abs(r - release) < 1.0 for p, r, _, _ in log.credit_gaps):
                lines.append(f"port {port} credit gap: the transmit reset released at {release / 1000:.3f} us "
                             f"is not in the run log")
    if log.tx_releases and not checked:
        lines.append("credit gap: no message after any transmit reset to check")
    gaps = [fall - max(release, rise) for _, release, rise, fall in log.credit_gaps if fall >= 0]
    if gaps and log.tx_releases:
        notes.append(f"credit gap: shortest {min(gaps):.1f} ns ({min(gaps) / 64.0:.2f} bits) on {len(gaps)} "
                     f"lines after {len(log.tx_releases)} transmit resets")
    return lines, passed, notes


def credit_gap_events(case_dir):
    """Number of credit_gap events of each port in the case"""
    counts = {}
    for port in range(4):
        path = os.path.join(case_dir, f"port{port}_events.txt")
        if not os.path.exists(path):
            continue
        with open(path, encoding="ascii") as handle:
            handle.readline()
            counts[port] = handle.read().split().count("credit_gap")
    return counts


def check_credit_timeout(log, case_dir):
    """Every idle gap that a credit_gap event put inside a message: from 12
    bits on the sender drops the part and takes the whole message after
    the gap, and below 12 bits it takes the message whole, with the limit
    it carried. Every event of the case must be in the log."""
    lines, notes, passed = [], [], 0
    for port, count in sorted(credit_gap_events(case_dir).items()):
        tests = log.gap_tests.get(port, [])
        if len(tests) != count:
            lines.append(f"port {port} credit time-out: {count} credit_gap events in the case, "
                         f"{len(tests)} in the run log")
        credits = log.credits.get(port, [])
        cuts = log.cuts.get(port, [])
        for began, characters, gap, resumed, limit in tests:
            where = (f"port {port} credit time-out: {characters} characters and {gap:.0f} ns "
                     f"({gap / 64.0:.2f} bits) idle from {began / 1000:.3f} us")
            dropping = gap >= CREDIT_GAP_NS
            taken_at = resumed if dropping else began
            taken = [c for c in credits if abs(c[0] - taken_at) < 1.0]
            dropped = [c for c in cuts if began < c[0] <= resumed + 1.0]
            if dropping and not any(abs(t - resumed) < 1.0 and n == characters for t, n, _ in dropped):
                lines.append(f"{where}: the part message was not dropped")
            elif not dropping and dropped:
                lines.append(f"{where}: the message was cut at {dropped[0][0] / 1000:.3f} us")
            elif not taken or taken[0][2] != limit:
                what = "the message after the gap" if dropping else "the message"
                lines.append(f"{where}: {what} with limit {limit} was not taken")
            else:
                passed += 1
                notes.append(f"{where}: " + ("part dropped, next message taken" if dropping
                                             else "message taken whole"))
    return lines, passed, notes


def check_credit_cuts(log, every_line):
    """A sender drops a part message after 12 idle bits and takes the message
    whose start bit ended the wait. In a case that asks for it, every storage
    credit line must show such a cut at least once. Other cases cannot ask,
    because a reset that falls between two messages or in the first character
    of one cuts nothing."""
    lines = []
    passed = 0
    for port in range(4):
        starts = [began for began, _, _ in log.credits.get(port, [])]
        taken = 0
        for time, characters, idle in log.cuts.get(port, []):
            position = bisect.bisect_left(starts, time - 1.0)
            if position < len(starts) and abs(starts[position] - time) < 1.0:
                taken += 1
                passed += 1
            else:
                lines.append(f"port {port} credit cut: the message starting at {time / 1000:.3f} us after "
                             f"{characters} characters and {idle:.0f} ns idle was not taken")
        if every_line and not taken:
            lines.append(f"port {port} credit cut: no part message cut by a transmit reset and followed "
                         f"by a whole one")
    return lines, passed


def read_cut_every_line(path):
    with open(path, encoding="ascii") as handle:
        return any(line.split()[:2] == ["cut_every_line", "1"] for line in handle)


def read_retrain_limit(path):
    limit = None
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "retrain_limit_us":
                limit = float(fields[1])
    return limit


def check_retrains(log, limit):
    """Every disturbance ends in a retrain within the limit. One marked
    keep_aligned leaves the other ports aligned, and one marked keep_rates
    also leaves them at their full framed rate, less one frame."""
    lines = []
    notes = []
    passed = 0
    measured = {(port, round(ended)): rose for port, _, ended, rose in log.retrains}
    for port, items in sorted(log.disturbances.items()):
        for began, ended, keep in items:
            rose = measured.get((port, round(ended)))
            if rose is not None and rose < -1.5:
                notes.append(f"retrain port {port} after {ended / 1000:.3f} us: cut by a later disturbance, not timed")
                continue
            if rose is None or rose < 0:
                if limit is not None or keep:
                    lines.append(f"retrain port {port} after {ended / 1000:.3f} us: status_led not seen back")
                continue
            took = (rose - ended) / 1000
            if limit is not None:
                if took > limit:
                    lines.append(f"retrain port {port} took {took:.3f} us, limit {limit:g} us")
                else:
                    passed += 1
                    notes.append(f"retrain port {port} {took:.3f} us, within {limit:g} us")
            for other in range(4 if keep else 0):
                if other == port:
                    continue
                drops = [t for t, level in log.leds.get(other, []) if level == 0 and began <= t <= rose]
                if drops:
                    lines.append(f"retrain port {port}: status_led of port {other} dropped at "
                                 f"{drops[0] / 1000:.3f} us")
                else:
                    passed += 1
                if keep < 2:
                    continue
                sent = 0.0
                for start, end, _, _, length, cut in log.frames.get(other, []):
                    overlap = min(end, rose) - max(start, began)
                    if overlap > 0 and not cut and end > start:
                        sent += length * overlap / (end - start)
                need = FRAMED_RATE * (rose - began) - MAX_PAYLOAD
                text = (f"retrain port {port}: port {other} sent {sent:.0f} bytes in "
                        f"{(rose - began) / 1000:.3f} us, at least {need:.0f} needed")
                if sent < need:
                    lines.append(text)
                else:
                    passed += 1
                    notes.append(text)
    return lines, passed, notes


def run_checks(capture, log_dir, expect_path, lost=None):
    """Mismatch lines, passed count and notes of every run-log check. lost
    maps a live port to the frames it lost in its trainings."""
    log = read_run_log(log_dir)
    lines, passed = [], 0
    for check_lines, check_passed in (check_host_credit(capture, log), check_port_credit(log)):
        lines += check_lines
        passed += check_passed
    gap_lines, gap_passed, gap_notes = check_credit_gap(log)
    cut_lines, cut_passed = check_credit_cuts(log, read_cut_every_line(expect_path))
    gap_lines += cut_lines
    gap_passed += cut_passed
    timeout_lines, timeout_passed, timeout_notes = check_credit_timeout(log, os.path.dirname(expect_path))
    gap_lines += timeout_lines
    gap_passed += timeout_passed
    gap_notes += timeout_notes
    retrain_lines, retrain_passed, notes = check_retrains(log, read_retrain_limit(expect_path))
    try:
        counter_lines, counter_passed = check_counters(os.path.dirname(expect_path), log, lost)
    except (OSError, ValueError, IndexError) as error:
        counter_lines, counter_passed = [f"counters: {error}"], 0
    retrain_lines += counter_lines
    retrain_passed += counter_passed
    return lines + gap_lines + retrain_lines, passed + gap_passed + retrain_passed, gap_notes + notes
