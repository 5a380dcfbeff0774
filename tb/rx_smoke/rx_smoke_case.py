#!/usr/bin/env python3
"""Frames and expected entries for the rx_port smoke test, built with scanmodel.

Usage: rx_smoke_case.py OUT_DIR [SEED] [rate]

The rate case is 128 full frames of 128-byte records with no errors.
"""
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from scanmodel.expect import LossItem, OversizeItem, PortModel  # noqa: E402
from scanmodel.storage import split_stream, with_fate  # noqa: E402

# Frame fates by index
FATES = {9: "crc", 14: "payload", 15: "crc", 21: "start", 27: "drop", 33: "crc", 40: "drop",
         41: "crc"}

# The port goes down in this frame after STOP_SLOT slots
STOP_FRAME = 48
STOP_SLOT = 7
EPOCH_FRAME = 30

# From this frame on, frames are dropped until they hold more than the credit
# window, so the sender runs out of credit and waits on sync frames, whose
# headers give the credit back.
DROP_RUN = 60
DROP_CREDITS = 20

# Two records past 8192 bytes. A CRC error cuts the second one 9000 bytes in.
OVERSIZE = {100: 9000, 180: 12000}
CUT_RECORD = 180
CUT_OFFSET = 9000


def records(rng, count):
    out = []
    for n in range(count):
        roll = rng.random()
        if n in OVERSIZE:
            body = b'{"n":%d,"big":"%s"}' % (n, b"z" * OVERSIZE[n])
        elif roll < 0.08:
            body = b""
        elif roll < 0.9:
            body = b'{"n":%d,"pad":"%s"}' % (n, b"x" * rng.randrange(0, 40))
        else:
            body = b'{"n":%d,"long":"%s"}' % (n, b"y" * rng.randrange(200, 700))
        out.append(body + b"\n")
    return out


def lengths(rng):
    while True:
        roll = rng.random()
        yield rng.randrange(1, 24) if roll < 0.5 else rng.randrange(24, 513)


def verdict(data):
    """The engine stub's rule: 1 accept, 2 host evaluate, 0 reject."""
    return (1, 2, 0)[len(data) % 3]


def main(argv):
    out_dir = argv[1]
    seed = int(argv[2]) if len(argv) > 2 else 1
    rate = len(argv) > 3 and argv[3] == "rate"
    rng = random.Random(seed)
    if rate:
        record_list = [b"{%s}\n" % (b"r" * 125) for _ in range(512)]
        frames = split_stream(b"".join(record_list), iter(lambda: 512, None))
        stop_frame, epoch_frame = None, None
    else:
        record_list = records(rng, 260)
        frames = split_stream(b"".join(record_list), lengths(rng))
        fates = dict(FATES)
        cut_byte = sum(len(r) for r in record_list[:CUT_RECORD]) + CUT_OFFSET
        for index, frame in enumerate(frames):
            if frame.byte_count <= cut_byte < frame.byte_count + frame.length:
                fates[index] = "crc"
        dropped = 0
        for index in range(DROP_RUN, len(frames)):
            if dropped >= DROP_CREDITS:
                break
            fates[index] = "drop"
            dropped += frames[index].credits
        frames = [with_fate(f, fates.get(i, "good")) for i, f in enumerate(frames)]
        stop_frame, epoch_frame = STOP_FRAME, EPOCH_FRAME

    # Expected items, following the card at frame level
    model = PortModel(0, [])
    model.good_frame(frames[0].sync())
    for index, frame in enumerate(frames):
        if index == stop_frame:
            model.gap()
            continue
        if frame.fate == "good":
            model.good_frame(frame)
        elif frame.fate in ("payload", "crc"):
            model.gap()

    items = []
    for item in model.items:
        if isinstance(item, LossItem):
            items.append({"kind": "loss", "first": item.first, "last": item.last})
        elif isinstance(item, OversizeItem):
            items.append({"kind": "oversize", "seq": item.sequence, "data": item.data.hex(),
                          "complete": item.complete})
        else:
            items.append({"kind": "record", "seq": item.sequence, "data": item.data.hex(),
                          "verdict": verdict(item.data)})

    last = frames[-1]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "frames.txt"), "w", encoding="ascii") as handle:
        handle.write(f"# rx_smoke_case.py seed {seed}\n")
        for index, frame in enumerate(frames):
            words = frame.words()
            fate = {"good": 0, "crc": 0, "payload": 0, "start": 1, "drop": 2}[frame.fate]
            stop = STOP_SLOT if index == stop_frame else 0
            epoch = int(index == epoch_frame)
            handle.write(f"frame {frame.credit_count:08x} {frame.credits} {fate} {stop} {epoch} "
                         f"{len(words)}\n")
            handle.write(" ".join(f"{w:08x}" for w in frame.sync().words()) + "\n")
            handle.write(" ".join(f"{w:08x}" for w in words) + "\n")
        handle.write("end 0 0 0 0 0 0\n")
    expect = {"seed": seed, "items": items, "rate": rate,
              "credit_limit": (last.credit_count + last.credits + 16) & 0xFFFFFFFF,
              "frames": sum(1 for i, f in enumerate(frames) if f.fate == "good" and i != stop_frame),
              "bytes": sum(f.length for i, f in enumerate(frames)
                           if f.fate == "good" and i != stop_frame)}
    with open(os.path.join(out_dir, "expect.json"), "w", encoding="ascii") as handle:
        json.dump(expect, handle, indent=1)
    print(f"rx_smoke_case: {len(frames)} frames, {len(items)} entries expected")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
