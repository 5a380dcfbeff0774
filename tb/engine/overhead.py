#!/usr/bin/env python3
"""Per-record overhead C from the rate lines of an engine testbench log."""
import re
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: overhead.py LOG RECORD_BYTES C_LIMIT")
        return 2
    log, record_bytes, limit = argv[0], int(argv[1]), float(argv[2])
    try:
        text = open(log).read()
    except OSError as error:
        print(f"overhead: {error}")
        return 1

    found = re.findall(r"^engine_tb rate: engine (\d) (\d+\.\d+) cycles a record over verdicts (\d+) to (\d+)$",
                       text, re.MULTILINE)
    if not found:
        print(f"overhead: no rate line in {log}")
        return 1

    worst = 0.0
    for engine, cycles, first, last in found:
        overhead = float(cycles) - record_bytes / 2
        worst = max(worst, overhead)
        print(f"engine {engine}: {cycles} cycles a {record_bytes}-byte record over verdicts "
              f"{first} to {last}, C = {overhead:.2f} cycles (limit {limit})")
    return 0 if worst <= limit else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
