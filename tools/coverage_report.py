#!/usr/bin/env python3
"""Share of RTL lines covered, per file and in total, from Verilator line coverage data.

Usage: python3 tools/coverage_report.py --goal PERCENT --source DIR COVERAGE_DAT [RTL_FILE...]
"""
import argparse
import os
import sys

KEY = "\x01"
VALUE = "\x02"
LONG_KEYS = {"filename": "f", "lineno": "l", "linescov": "S", "type": "t", "hier": "h"}
POINT_TYPES = ("line", "branch")


class CoverageError(ValueError):
    pass


def line_numbers(text, where):
    """Lines of an S field such as 3-4,9."""
    lines = set()
    for part in text.split(","):
        try:
            if "-" in part:
                first, last = (int(n) for n in part.split("-"))
                lines.update(range(first, last + 1))
            else:
                lines.add(int(part))
        except ValueError:
            raise CoverageError(f"{where}: cannot read line list {text!r}") from None
    return lines


def read_points(path):
    """Per file, the highest count seen on each line by any point and any
    instance. A line belongs to every point whose S field names it."""
    counts = {}
    with open(path, encoding="utf-8", errors="strict") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage-"):
            raise CoverageError(f"{path}: not a Verilator coverage file")
        points = 0
        for number, line in enumerate(handle, start=2):
            where = f"{path}:{number}"
            line = line.rstrip("\n")
            if not line:
                continue
            if not (line.startswith("C '") and "' " in line):
                raise CoverageError(f"{where}: cannot read the line")
            key_text, _, count_text = line[3:].rpartition("' ")
            try:
                count = int(count_text)
            except ValueError:
                raise CoverageError(f"{where}: count {count_text!r} is not a number") from None

            fields = {}
            for item in key_text.split(KEY)[1:]:
                name, separator, value = item.partition(VALUE)
                if not separator:
                    raise CoverageError(f"{where}: field {item!r} has no value")
                fields[LONG_KEYS.get(name, name)] = value
            if "f" not in fields or "l" not in fields or "t" not in fields:
                raise CoverageError(f"{where}: point without file, line or type")
            if fields["t"] not in POINT_TYPES:
                raise CoverageError(f"{where}: point type {fields['t']!r} is not line coverage")

            lines = line_numbers(fields["S"], where) if fields.get("S") else line_numbers(fields["l"], where)
            per_file = counts.setdefault(os.path.normpath(fields["f"]), {})
            for n in lines:
                per_file[n] = max(per_file.get(n, 0), count)
            points += 1
    if points == 0:
        raise CoverageError(f"{path}: no coverage point")
    return counts


def main(argv):
    parser = argparse.ArgumentParser(description="RTL line coverage against a goal")
    parser.add_argument("--goal", type=float, required=True, help="least covered share in percent")
    parser.add_argument("--source", required=True, help="folder whose files are counted")
    parser.add_argument("data", help="merged coverage.dat")
    parser.add_argument("rtl", nargs="*", help="RTL files that are expected in the data")
    args = parser.parse_args(argv)

    try:
        counts = read_points(args.data)
    except (OSError, UnicodeDecodeError, CoverageError) as error:
        print(f"coverage: {error}")
        print("coverage: FAIL")
        return 1

    prefix = os.path.normpath(args.source) + os.sep
    rows = []
    for name in sorted(counts):
        if not name.startswith(prefix):
            continue
        lines = counts[name]
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((name, len(lines), covered))
    if not rows:
        print(f"coverage: no point in files under {args.source}")
        print("coverage: FAIL")
        return 1

    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    share = 100.0 * hit / total
    width = max(len(row[0]) for row in rows)
    print(f"{'file':<{width}}  lines  covered  share")
    for name, lines, covered in sorted(rows, key=lambda row: (row[2] / row[1], row[0])):
        print(f"{name:<{width}}  {lines:>5}  {covered:>7}  {100.0 * covered / lines:5.1f}%")
    print(f"{'total':<{width}}  {total:>5}  {hit:>7}  {share:5.1f}%")

    # Files of only continuous assignments and declarations have no points
    silent = sorted(os.path.normpath(name) for name in args.rtl
                    if os.path.normpath(name).startswith(prefix) and os.path.normpath(name) not in counts)
    if silent:
        print("files without line coverage points: " + " ".join(silent))

    passed = share >= args.goal
    print(f"coverage: {'PASS' if passed else 'FAIL'}, {share:.1f}% of {total} lines under "
          f"{args.source}, goal {args.goal:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
