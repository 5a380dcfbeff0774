#!/usr/bin/env python3
"""Port rates of the parser rate runs, each against its limit."""
import argparse
import re
import sys
from pathlib import Path

CLOCK_MHZ = 90
RECORDS = 23

RATE_LINE = re.compile(r"^parser_rate: records 8 to 30, (\d+) bytes, (\d+) cycles from take to take, "
                       r"(\d+) cycles from verdict to verdict$", re.MULTILINE)
TRUE_LINE = re.compile(r"^parser_rate: (\d+) of 32 verdicts true$", re.MULTILINE)
SIZED_RUN = re.compile(r"bytes(\d+)(?:pairs(\d+)|spread)_\d+_\d+")


def measure(folder, run):
    """Bytes a record, cycles a record and port rate of one run, or an error."""
    try:
        text = (folder / (run + ".log")).read_text()
    except OSError as error:
        return None, str(error)
    found = RATE_LINE.search(text)
    if not found:
        return None, "%s: no rate line" % run
    data, takes, verdicts = map(int, found.groups())
    cycles = max(takes, verdicts)
    if cycles == 0:
        return None, "%s: no cycles between records" % run
    # Two engines share a port, each taking every other record.
    rate = 2 * data * CLOCK_MHZ / cycles
    true = TRUE_LINE.search(text)
    return (data / RECORDS, cycles / RECORDS, rate, int(true.group(1)) if true else None), None


def table(folder, runs, port, full, bound):
    """One line per row. A row below the port rate is a miss, and a row of the
    bound's length or more below the full rate fails."""
    failed = 0
    misses = 0
    for run in runs:
        sized = SIZED_RUN.fullmatch(run)
        if not sized:
            print("rate_check: table, %s is not a sized run" % run)
            failed += 1
            continue
        length = int(sized.group(1))
        layout = "%s pairs" % sized.group(2) if sized.group(2) else "spread"
        figures, error = measure(folder, run)
        if error:
            print("rate_check: table, %s" % error)
            failed += 1
            continue
        size, cycles, rate, true = figures
        if size != length:
            print("rate_check: table, %s: records of %.1f bytes" % (run, size))
            failed += 1
            continue
        if true != 32:
            print("rate_check: table, %s: %s of 32 verdicts true" % (run, "no" if true is None else true))
            failed += 1
            continue
        if length >= bound and rate < full:
            verdict = "FAILED, under %g MB/s at %d bytes or more" % (full, bound)
            failed += 1
        elif rate < port:
            verdict = "miss"
            misses += 1
        else:
            verdict = "met"
        print("rate_check: table, %d bytes, %s, %.1f cycles a record, %.1f MB/s a port  %s"
              % (length, layout, cycles, rate, verdict))
    print("rate_check: table, %d rows, %d misses under %g MB/s, %d failed" % (len(runs), misses, port, failed))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rate", nargs="*", default=[], help="RUN:MB/s, or RUN alone to report it")
    parser.add_argument("--true", nargs="*", default=[], help="RUN:verdicts")
    parser.add_argument("--table", nargs="*", default=[], help="bytesLpairsP or bytesLspread runs, one a row")
    parser.add_argument("--port", type=float, default=188.2, help="MB/s under which a row is a miss")
    parser.add_argument("--full", type=float, default=200.0, help="MB/s that long rows must carry")
    parser.add_argument("--bound", type=int, default=120, help="bytes from which a row must carry --full")
    args = parser.parse_args()
    failed = 0
    for item in args.rate:
        run, _, limit = item.partition(":")
        figures, error = measure(args.folder, run)
        if error:
            print("rate_check: %s" % error)
            failed += 1
            continue
        size, cycles, rate, _ = figures
        figure = "rate_check: %s, %.1f cycles a record of %.1f bytes, %.1f MB/s a port" % (run, cycles, size, rate)
        if not limit:
            print(figure)
            continue
        ok = rate >= float(limit)
        failed += not ok
        print("%s against %s  %s" % (figure, limit, "met" if ok else "MISSED"))
    for item in args.true:
        run, count = item.split(":")
        try:
            text = (args.folder / (run + ".log")).read_text()
        except OSError as error:
            print("rate_check: %s" % error)
            failed += 1
            continue
        found = TRUE_LINE.search(text)
        ok = bool(found) and int(found.group(1)) == int(count)
        failed += not ok
        print("rate_check: %s, %s of 32 verdicts true, %s expected  %s"
              % (run, found.group(1) if found else "no", count, "met" if ok else "MISSED"))
    if args.table:
        failed += table(args.folder, args.table, args.port, args.full, args.bound)
    print("rate_check: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
