"""Check what the testbench's storage senders put on the lanes against the case.

Usage: PYTHONPATH=model python3 tb/top/sender_check.py CASE_DIR LANE_DUMP_DIR

The lane dump holds one hex digit per forwarded clock edge, bit k from lane k.
We decode it with the model's own comma alignment and deskew, and check the
frames, the sync frames, the code and the /A/ rule of the interface document.
"""
import sys
import zlib

from scanmodel.codec import K27_7, K28_3, K28_5, K29_7
from scanmodel.lanes import capture_slots

LANES = 4
ALIGN_EVERY = 16
TRAINING_IDLES = 64


def read_words(path):
    """Data frames of a case file as lists of words, with their sync words."""
    frames = []
    with open(path, encoding="ascii") as handle:
        handle.readline()
        tokens = handle.read().split()
    position = 0
    while tokens[position] != "end":
        if tokens[position] != "frame":
            raise ValueError(f"{path}: unexpected token {tokens[position]!r}")
        count = int(tokens[position + 4])
        position += 5
        sync = [int(t, 16) for t in tokens[position:position + 5]]
        position += 5
        words = [int(t, 16) for t in tokens[position:position + count]]
        position += count
        frames.append((sync, words))
    return frames


def read_events(path):
    events = []
    with open(path, encoding="ascii") as handle:
        handle.readline()
        tokens = handle.read().split()
    position = 0
    while tokens[position] != "end":
        kind, frame, slot, ns = tokens[position:position + 4]
        events.append((kind, int(frame), int(slot), int(ns)))
        position += 4
    return events


def read_dump(path):
    with open(path, encoding="ascii") as handle:
        return bytes(int(line, 16) for line in handle if line.strip())


def check_port(case_dir, dump_dir, port):
    problems = []
    frames = read_words(f"{case_dir}/port{port}_frames.txt")
    events = read_events(f"{case_dir}/port{port}_events.txt")
    stops = sum(1 for kind, _, _, _ in events if kind in ("stop", "slip"))

    # Frames the card can see whole, in order
    missing = {frame for kind, frame, slot, _ in events
               if kind == "destroy_start" or (kind in ("stop", "slip") and slot > 0)}
    expected = [words for index, (_, words) in enumerate(frames) if index not in missing]
    sync_of = {tuple(sync) for sync, _ in frames}

    slots = capture_slots(read_dump(f"{dump_dir}/port{port}_lanes.txt"), LANES)
    if not slots:
        return [f"port {port}: no slots decoded"], 0

    data_frames = []
    sync_frames = 0
    errors = 0
    words = None
    idles = None
    aligns = 0
    for number, slot in enumerate(slots):
        if slot.error:
            errors += 1
            words = None
            idles = None
            continue
        control = all(slot.kflags) and len(set(slot.data)) == 1
        word = int.from_bytes(slot.data, "little")
        if not control and any(slot.kflags):
            problems.append(f"port {port}: slot {number} mixes K and data symbols")
            continue

        if control and slot.data[0] in (K28_5, K28_3):
            if words is not None:
                problems.append(f"port {port}: frame cut by an idle at slot {number}")
                words = None
            # An /I/ right before a data slot stands for a destroyed /S/
            following = slots[number + 1] if number + 1 < len(slots) else None
            destroyed = (slot.data[0] == K28_5 and following is not None and not following.error
                         and not any(following.kflags))
            if destroyed:
                continue
            if slot.data[0] == K28_3:
                aligns += 1
            if idles is None:
                idles = 0 if slot.data[0] == K28_3 else None
            elif slot.data[0] == K28_3:
                if idles != ALIGN_EVERY - 1:
                    problems.append(f"port {port}: /A/ after {idles} /I/ at slot {number}")
                idles = 0
            else:
                idles += 1
                if idles >= ALIGN_EVERY:
                    problems.append(f"port {port}: {idles} /I/ in a row at slot {number}")
            continue

        if control and slot.data[0] == K27_7:
            if not data_frames and not sync_frames and aligns < 4:
                problems.append(f"port {port}: first frame after {aligns} /A/ slots")
            words = []
            continue
        if control and slot.data[0] == K29_7:
            if words is None:
                problems.append(f"port {port}: /T/ outside a frame at slot {number}")
                continue
            body = b"".join(w.to_bytes(4, "little") for w in words[:-1])
            if len(words) == 5 and (words[0] >> 10) & 3 == 1 and zlib.crc32(body) == words[-1]:
                sync_frames += 1
                if tuple(words) not in sync_of:
                    problems.append(f"port {port}: sync frame {words} is not in the case")
            else:
                data_frames.append(words)
            words = None
            continue
        if control:
            problems.append(f"port {port}: control symbol 0x{slot.data[0]:02x} at slot {number}")
            continue
        if words is not None:
            words.append(word)

    # Frames with an injected error are sent as the case holds them
    if data_frames != expected:
        for index, (got, want) in enumerate(zip(data_frames, expected)):
            if got != want:
                problems.append(f"port {port}: data frame {index} on the lanes differs from the case")
                break
        if len(data_frames) != len(expected):
            problems.append(f"port {port}: {len(data_frames)} data frames on the lanes, "
                            f"{len(expected)} in the case")

    # Each clock stop leaves one broken spot where the dump jumps
    if errors > 3 * stops:
        problems.append(f"port {port}: {errors} code or alignment errors, {stops} clock stops")
    return problems, len(data_frames) + sync_frames


def main(argv):
    if len(argv) != 2:
        print("usage: sender_check.py CASE_DIR LANE_DUMP_DIR")
        return 2
    problems = []
    checked = 0
    for port in range(4):
        try:
            found, frames = check_port(argv[0], argv[1], port)
        except (OSError, ValueError, IndexError) as error:
            found, frames = [f"port {port}: {error}"], 0
        problems += found
        checked += frames
        print(f"port {port}: {frames} frames decoded, {len(found)} problems")
    for line in problems[:40]:
        print(line)
    if checked == 0:
        problems.append("no frame decoded")
    print(f"sender_check: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
