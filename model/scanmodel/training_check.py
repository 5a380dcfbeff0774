"""Checks the LANE_TRAINING words and the disturbances of a training case
against the skews of its channel.

Usage: python3 -m scanmodel.training_check CASE_DIR LOG_DIR
"""
import os
import sys

from .live import RISE_EARLIEST_NS, RISE_LATEST_NS, SLOT_END_NS, channel_span, trainings
from .runlog import read_run_log
from .training import (ALIGN_NS, LANE_TRAINING, PIPELINE_NS, SYMBOL_NS, eye_faults, frame_wait_ns, judge_word,
                       port_earliest, port_latest, restart_starts, restart_stretch)

# The skew must have been still since the last disturbance before the rise,
# or for this long if that is shorter
STILL_NS = 100000.0
RETRAIN_LIMIT_NS = 100000.0


def read_channel(path):
    channel = {"skews": {}, "in_training": {}, "reset_checks": [], "jitter": None, "step": None}
    with open(path, encoding="ascii") as handle:
        handle.readline()
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "end":
                continue
            kind = fields[0]
            if kind == "jitter_ps":
                channel["jitter"] = int(fields[1])
            elif kind == "step_fs":
                channel["step"] = int(fields[1]) / 1000
            elif kind == "skew":
                channel["skews"][int(fields[1]), int(fields[2])] = int(fields[3])
            elif kind == "in_training":
                channel["in_training"][int(fields[1])] = int(fields[2])
            elif kind == "reset_in_training":
                channel["reset_checks"].append((int(fields[1], 16), int(fields[2], 16)))
            elif kind != "drift":
                raise ValueError(f"{path}: unknown line {line.strip()}")
    if channel["jitter"] is None or channel["step"] is None or len(channel["skews"]) != 16:
        raise ValueError(f"{path}: needs jitter_ps, step_fs and a skew for all 16 lanes")
    return channel


def read_training_log(log_dir):
    registers, resets = [], []
    with open(os.path.join(log_dir, "training_log.txt"), encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["register"]:
                registers.append((int(fields[1], 16), int(fields[2], 16), float(fields[3])))
            elif fields[:1] == ["reset"]:
                # bits, the write's start, the reset, status_led at the start written bit 3 first
                resets.append((int(fields[1], 16), float(fields[2]), float(fields[3]), int(fields[4], 2)))
            elif fields:
                raise ValueError(f"training_log.txt: cannot read {line.strip()}")
    return registers, resets


def read_drifts(log_dir):
    """(port, lane, began, ended, ps) of every drift that started"""
    drifts = []
    for port in range(4):
        path = os.path.join(log_dir, f"channel{port}_log.txt")
        with open(path, encoding="ascii") as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] != ["drift"]:
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                drifts.append((port, int(fields[1]), float(fields[2]), float(fields[3]), int(fields[4])))
    return drifts


def disturbed_lanes(case_dir, port):
    """Lanes that a disturbance in mid-training can move: lane 1 alone when
    the port's only such events are slips of lane 1"""
    kinds = set()
    with open(os.path.join(case_dir, f"port{port}_events.txt"), encoding="ascii") as handle:
        handle.readline()
        for line in handle:
            fields = line.split()
            if fields and fields[0] != "end":
                kinds.add(fields[0])
    return {1} if "train_slip" in kinds and "train_stop" not in kinds else {0, 1, 2, 3}


def aligned_at(leds, port, time):
    level = 0
    for when, value in leds.get(port, []):
        if when <= time:
            level = value
    return level


def skew_at(channel, drifts, port, lane, time, since):
    """The lane's skew at time, and whether it moved after since"""
    skew = channel["skews"][port, lane]
    moving = False
    for p, k, began, ended, ps in drifts:
        if (p, k) != (port, lane) or began > time:
            continue
        skew += ps * min(1.0, (time - began) / (ended - began))
        moving = moving or ended > since
    return skew, moving


def training_times(case_dir, channel, log, drifts=()):
    """The rise of status_led after every training against the ends that the
    counts of the port's lanes give, with the data frames sent into it. The
    counts are those of the skews that the lanes have while they train, so a
    drift before the training gives the eyes after it."""
    lines, passed = [], 0
    if log.start is None:
        raise ValueError("the run log has no start line")
    for port in range(4):
        rise_after = SLOT_END_NS + channel_span(case_dir, port)[1] + RISE_LATEST_NS
        trained = trainings(log, port)
        for number, training in enumerate(trained):
            if training.rise is None or training.cut is not None:
                continue
            where = f"port {port} training {number} from {training.began / 1000:.3f} us"
            searched = training.release if training.release is not None else training.began
            lanes = [skew_at(channel, drifts, port, k, training.rise, searched) for k in range(4)]
            if any(moving for _, moving in lanes):
                lines.append(f"{where}: the skew moved during the training, so its ends cannot be counted")
                continue
            skews = [skew for skew, _ in lanes]
            earliest_ns = port_earliest(skews, channel["jitter"], channel["step"])
            latest_ns = port_latest(skews, channel["jitter"], channel["step"])
            stretch = restart_stretch(skews, port, channel["jitter"], channel["step"])
            earliest = None
            if training.release is not None or number == 0:
                origin = training.release if training.release is not None else log.start
                earliest = origin + earliest_ns + RISE_EARLIEST_NS
                how = "after the release" if training.release is not None else "after the start"
            elif trained[number - 1].rise is not None and trained[number - 1].rise < training.began:
                print(f"{where}: aligned when it was disturbed without a reset, so it did not train")
                continue
            else:
                # A slip, or a clock stop too short for the link monitor,
                # starts the lane over within the stretch after it ends
                origin = training.ended + stretch
                how = "after the restart it leads to"
            frames = [(b, e) for b, e, *_ in log.frames.get(port, []) if training.began <= b < training.rise]
            waits = sum(frame_wait_ns(b, e) for b, e in frames)
            latest = origin + latest_ns + waits + ALIGN_NS + rise_after
            text = (f"{where}: status_led rose at {training.rise / 1000:.3f} us, "
                    + (f"earliest {earliest / 1000:.3f} us, " if earliest is not None else "")
                    + f"latest {latest / 1000:.3f} us {how} with {len(frames)} data frames sent into it")
            if training.rise > latest or earliest is not None and training.rise < earliest:
                lines.append(text + ": outside the bounds of the training")
            else:
                passed += 1
                print(text)
    return lines, passed


def check(case_dir, log_dir):
    channel = read_channel(os.path.join(case_dir, "channel.txt"))
    registers, resets = read_training_log(log_dir)
    drifts = read_drifts(log_dir)
    log = read_run_log(log_dir)
    lines, passed = [], 0

    # Trained delays and widths against the eye of the skew at the last
    # alignment before the read
    words = [(a - LANE_TRAINING, v, t) for a, v, t in registers if LANE_TRAINING <= a < LANE_TRAINING + 16]
    if not words:
        lines.append("no LANE_TRAINING word was read")
    for index, value, read_time in words:
        port, lane = divmod(index, 4)
        rises = [t for t, level in log.leds.get(port, []) if level == 1 and t < read_time]
        name = f"port {port} lane {lane} word 0x{value:08x} read at {read_time / 1000:.3f} us"
        if not rises:
            lines.append(f"{name}: the port was never aligned before it")
            continue
        # The training began at the end of the last disturbance before the
        # rise, or at the start
        ends = [e for _, e, _ in log.disturbances.get(port, []) if e < rises[-1]]
        since = max(ends, default=0.0)
        skew, moving = skew_at(channel, drifts, port, lane, rises[-1], max(since, rises[-1] - STILL_NS))
        if moving:
            lines.append(f"{name}: the skew moved during the training before {rises[-1] / 1000:.3f} us")
            continue
        # The training began at the last release of the port reset before
        # the rise, or at the start. A disturbance after that can have made
        # the lane start over, and the start setting it then takes depends
        # on the judgment that the disturbance failed.
        if log.start is None:
            raise ValueError("the run log has no start line")
        began = max([r for r in log.releases.get(port, []) if r < rises[-1]], default=log.start)
        inside = [b for b, _, _ in log.disturbances.get(port, []) if began < b < rises[-1]]
        if len(inside) > 1:
            lines.append(f"{name}: {len(inside)} disturbances in one training, which the start setting "
                         f"rule cannot place")
            continue
        disturbed = inside[0] - began if inside and lane in disturbed_lanes(case_dir, port) else None
        starts, hit = restart_starts(skew, channel["jitter"], channel["step"], disturbed,
                                     PIPELINE_NS[port] + SYMBOL_NS)
        faults, expected = judge_word(value, skew, channel["jitter"], channel["step"], starts)
        faults += eye_faults(value, skew, channel["jitter"], channel["step"])
        text = (f"{name}: skew {skew:.0f} ps, delay {value & 0x7F} width {value >> 8 & 0xFF}, "
                f"eye middle {expected.middle:.2f} length {expected.span:.2f} steps")
        if disturbed is not None:
            text += (f", disturbed {disturbed / 1000:.3f} us into the training at setting "
                     + "/".join(str(j.setting) for j in hit)
                     + f", start setting {' or '.join(str(s) for s in starts)}")
        if faults:
            lines.append(f"{text}: {', '.join(faults)}")
        else:
            passed += 1
            print(text)

    # Rise of status_led after each training
    timed, count = training_times(case_dir, channel, log, drifts)
    lines += timed
    passed += count

    # Disturbances that must land while the port trains
    for port, least in sorted(channel["in_training"].items()):
        inside = [b for b, _, _ in log.disturbances.get(port, []) if not aligned_at(log.leds, port, b)]
        text = f"port {port}: {len(inside)} disturbances began while it trained, at least {least} planned"
        if len(inside) < least:
            lines.append(text)
        else:
            passed += 1
            print(text + " (" + ", ".join(f"{b / 1000:.3f} us" for b in inside) + ")")

    # A reset meant for a training must find its ports unaligned when its
    # write begins, and still unaligned when the reset takes hold
    for bits, ports in channel["reset_checks"]:
        found = [(b, a, status) for code, b, a, status in resets if code == bits]
        if not found:
            lines.append(f"reset {bits:02x}: not in the training log")
        for began, asserted, status in found:
            rose = [p for p in range(4) if ports >> p & 1
                    and any(level == 1 and began <= t <= asserted for t, level in log.leds.get(p, []))]
            text = (f"reset {bits:02x} at {asserted / 1000:.3f} us, status_led {status:04b} when its write "
                    f"began, ports {ports:04b} training")
            if status & ports or rose:
                lines.append(text + ": a port that must train was aligned")
            else:
                passed += 1
                print(text)

    # A drift that takes its port down must end in a retrain within 100 us
    # of the drift's start
    for port, lane, began, ended, ps in drifts:
        falls = [t for t, level in log.leds.get(port, []) if level == 0 and began <= t <= ended + STILL_NS]
        if not falls:
            continue
        rises = [t for t, level in log.leds.get(port, []) if level == 1 and t > falls[0]]
        text = f"drift of port {port} lane {lane} by {ps} ps from {began / 1000:.3f} us"
        if not rises:
            lines.append(f"{text}: the port went down and did not come back")
        elif rises[0] - began > RETRAIN_LIMIT_NS:
            lines.append(f"{text}: aligned again {(rises[0] - began) / 1000:.3f} us after the drift began")
        else:
            passed += 1
            print(f"{text}: down at {falls[0] / 1000:.3f} us, aligned again "
                  f"{(rises[0] - began) / 1000:.3f} us after the drift began")
    return lines, passed


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        lines, passed = check(argv[0], argv[1])
    except (OSError, ValueError) as error:
        lines, passed = [f"training check cannot run: {error}"], 0
    for line in lines:
        print(line)
    print(f"training check: {passed} passed, {len(lines)} failed")
    return 0 if passed and not lines else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
