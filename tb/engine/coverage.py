#!/usr/bin/env python3
"""Line coverage per file of rtl/engine from a verilator_coverage info file."""
import collections
import sys


def main(argv):
    if len(argv) != 1:
        print("usage: coverage.py INFO")
        return 2
    hit = collections.Counter()
    total = collections.Counter()
    current = None
    try:
        lines = open(argv[0]).read().splitlines()
    except OSError as error:
        print(f"coverage: {error}")
        return 1
    for line in lines:
        if line.startswith("SF:"):
            current = line[3:].strip()
        elif line.startswith("DA:") and current and "rtl/engine/" in current:
            count = int(line[3:].split(",")[1])
            total[current] += 1
            hit[current] += count > 0

    if not total:
        print("coverage: no line of rtl/engine in the info file")
        return 1
    for name in sorted(total):
        print(f"{name.split('/')[-1]:24s} {hit[name]:5d} of {total[name]:5d}  "
              f"{100 * hit[name] / total[name]:5.1f} %")
    lines_hit, lines_total = sum(hit.values()), sum(total.values())
    print(f"rtl/engine: {lines_hit} of {lines_total} lines, {100 * lines_hit / lines_total:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
