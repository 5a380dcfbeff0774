#!/usr/bin/env python3
"""Check the rx_port smoke log against the expected entries.

Usage: rx_smoke_check.py EXPECT_JSON LOG
"""
import json
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        expect = json.load(open(argv[1], encoding="ascii"))
        lines = open(argv[2], encoding="ascii").read().splitlines()
    except (OSError, ValueError) as error:
        print(f"rx_smoke_check: cannot read input ({error})")
        return 1

    passed = 0
    failed = 0

    def check(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {message}")

    jobs, records, aborts, epochs, fields = [], {}, [], [], {}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "job":
                jobs.append(tuple(int(w) for w in words[1:7]))
            elif kind == "record":
                sequence = int(words[2])
                check(sequence not in records, f"record {sequence} written twice")
                records[sequence] = "" if words[3] == "-" else words[3]
            elif kind == "abort":
                aborts.append(int(words[2]))
            elif kind == "epoch":
                epochs.append(int(words[1]))
            elif kind in ("epochs", "counters", "credit_limit", "peak_descriptors", "failures",
                          "drain", "coverage"):
                fields[kind] = words[1:]
            elif kind == "FAIL":
                check(False, f"testbench: {line}")
            elif kind == "done":
                fields["done"] = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            print(f"rx_smoke_check: {argv[2]}:{number}: cannot read line: {line}")
            return 1

    if "done" not in fields:
        print("rx_smoke_check: the log has no end line")
        return 1

    # Jobs in port order
    wanted = []
    for item in expect["items"]:
        if item["kind"] == "loss":
            wanted.append((2, item["first"], item["last"], 0))
        elif item["kind"] == "oversize":
            wanted.append((1, item["seq"], item["seq"], 0))
        elif item["verdict"] in (1, 2):
            wanted.append((0, item["seq"], item["seq"], 1 if item["verdict"] == 2 else 0))
    got = [(j[0], j[2], j[3], j[4]) for j in jobs]
    check(len(got) == len(wanted), f"{len(got)} jobs against {len(wanted)} expected")
    for index, (g, w) in enumerate(zip(got, wanted)):
        check(g == w, f"job {index}: got kind, seq, last, flags {g}, expected {w}")

    # Record bytes as written into the engines
    lost = set()
    for item in expect["items"]:
        if item["kind"] == "loss":
            lost.update(range(item["first"], item["last"] + 1))
        elif item["kind"] == "oversize" and not item["complete"]:
            continue
        else:
            check(records.get(item["seq"]) == item["data"],
                  f"record {item['seq']} bytes differ or record missing")
    extra = [s for s in records if s in lost]
    check(not extra, f"records named lost were written whole: {extra[:5]}")
    check(all(s in lost for s in aborts), f"aborted records not named lost: {aborts}")

    # Epoch marks, counters and credits
    if expect.get("rate"):
        # The dispatcher must drain a full receive FIFO faster than the 200 MB/s
        # a port brings, which is 2.22 bytes per 90 MHz cycle.
        drained, cycles = (int(v) for v in fields.get("drain", ["0", "0"]))
        per_cycle = drained / cycles if cycles else 0.0
        print(f"rx_smoke_check: drained {drained} bytes in {cycles} core cycles, "
              f"{per_cycle:.2f} bytes a cycle, {per_cycle * 90:.0f} MB/s at 90 MHz")
        check(drained >= 4096 and per_cycle * 90 > 200, "dispatcher drain below 200 MB/s")
    else:
        check(sorted(epochs) == [0, 1], f"epoch marks {epochs}, expected one per engine")
    counters = [int(v) for v in fields.get("counters", ["-1", "-1", "-1"])]
    lost_total = sum(i["last"] - i["first"] + 1 for i in expect["items"] if i["kind"] == "loss")
    check(counters == [expect["frames"], expect["bytes"], lost_total],
          f"frames, bytes, lost counted {counters}, expected "
          f"{[expect['frames'], expect['bytes'], lost_total]}")
    limit = fields.get("credit_limit", ["0", "0"])
    check(limit[0] == "1" and int(limit[1], 16) == expect["credit_limit"],
          f"credit limit {limit}, expected valid {expect['credit_limit']:08x}")
    check(fields.get("failures") == ["0"], f"testbench assertions {fields.get('failures')}")

    coverage = fields.get("coverage", ["?"] * 5)
    print(f"rx_smoke_check: stored {coverage[0]} data, {coverage[1]} sync and {coverage[2]} loss "
          f"descriptors, {coverage[3]} data descriptors with a gap flag, "
          f"{coverage[4]} resumes in a second slot")
    print(f"rx_smoke_check: peak descriptors {fields.get('peak_descriptors', ['?'])[0]}")
    print(f"rx_smoke_check: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
