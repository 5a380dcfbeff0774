#!/usr/bin/env python3
"""Judge nextpnr timing reports: every constrained clock must meet its target."""
import argparse
import json
import re
import sys


def fmax_from_log(log_path):
    # nextpnr stops before writing its report when a clock fails, so the
    # last "Max frequency" line of each clock in the log is taken instead
    fmax = {}
    try:
        log = open(log_path, encoding="utf-8", errors="replace").read()
    except (OSError, TypeError):
        return fmax
    for clock, achieved, target in re.findall(
            r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log):
        fmax[clock] = {"achieved": float(achieved), "constraint": float(target)}
    return fmax


def judge(report_path, log_path=None):
    try:
        report = json.load(open(report_path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        print(f"timing: cannot read {report_path}: {error}")
        report = {"fmax": fmax_from_log(log_path)}
        if not report["fmax"]:
            return False, {}
        print("timing: figures taken from the log; the run did not pass")
        judge_log_only = True
    else:
        judge_log_only = False
    fmax = report.get("fmax")
    if not fmax:
        print(f"timing: no fmax section in {report_path}")
        return False, {}
    met = True
    figures = {}
    for clock, entry in sorted(fmax.items()):
        achieved = entry["achieved"]
        target = entry["constraint"]
        ok = achieved >= target
        met &= ok
        figures[clock] = (achieved, target)
        print(f"timing: {clock:40s} {achieved:8.2f} MHz against {target:7.2f} MHz  {'met' if ok else 'MISSED'}")
    if log_path:
        try:
            log = open(log_path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            print(f"timing: cannot read {log_path}: {error}")
            return False, figures
        unrouted = re.findall(r"(\d+) unrouted", log)
        if unrouted and any(int(n) for n in unrouted):
            print(f"timing: unrouted nets reported: {unrouted}")
            met = False
        if "Program finished normally" not in log and "Info: Program finished normally." not in log:
            print("timing: nextpnr did not finish normally")
            met = False
        for line in log.splitlines():
            if "hold" in line.lower() and ("violation" in line.lower() or "slack" in line.lower()):
                print(f"timing: {line.strip()}")
                if "violation" in line.lower():
                    met = False
    return met and not judge_log_only, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--log", action="append", default=[])
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    # one log for every report, in the same order, or none
    if args.log and len(args.log) != len(args.reports):
        parser.error(f"{len(args.log)} logs for {len(args.reports)} reports")
    logs = args.log or [None] * len(args.reports)
    results = []
    for path, log in zip(args.reports, logs):
        met, _ = judge(path, log)
        results.append(met)
        print(f"timing: {path}: {'every clock met' if met else 'NOT MET'}")
    if args.summary:
        # committed seed first, then at least one of the others
        ok = results[0] and any(results[1:])
        print(f"timing: {sum(results)} passed, {len(results) - sum(results)} failed")
        return 0 if ok else 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
