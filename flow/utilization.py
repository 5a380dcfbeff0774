#!/usr/bin/env python3
"""Print LUT, register and block RAM counts from a Yosys log or a nextpnr report."""
import json
import re
import sys

DEVICE_LUTS = 83640
DEVICE_EBR = 208


def from_yosys(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    # last stat block of the top is the one after synth_ecp5
    blocks = text.split("=== design hierarchy ===")
    tail = blocks[-1] if len(blocks) > 1 else text
    counts = {}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C", "MULT18X18D", "PFUMX", "L6MUX21"):
        found = re.findall(r"^\s+(\d+)\s+" + cell + r"\s*$", tail, re.M)
        found += re.findall(r"^\s+" + cell + r"\s+(\d+)\s*$", tail, re.M)
        if found:
            counts[cell] = int(found[-1])
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        print(f"utilization: no cell counts found in {path}")
        return 1
    counts.setdefault("DP16KD", 0)
    luts = counts["LUT4"] + 4 * counts.get("TRELLIS_DPR16X4", 0) + 2 * counts.get("CCU2C", 0)
    print(f"synthesis: {counts['LUT4']} LUT4, {counts.get('CCU2C', 0)} CCU2C, "
          f"{counts.get('TRELLIS_DPR16X4', 0)} DPR16X4, {counts['TRELLIS_FF']} FF, "
          f"{counts['DP16KD']} DP16KD of {DEVICE_EBR}, {counts.get('MULT18X18D', 0)} multipliers")
    print(f"synthesis: about {luts} LUTs counting carry and RAM slices "
          f"({100.0 * luts / DEVICE_LUTS:.1f}% of {DEVICE_LUTS})")
    return 0


def from_nextpnr(path):
    report = json.load(open(path, encoding="utf-8"))
    usage = report.get("utilization")
    if not usage:
        print(f"utilization: no utilization section in {path}")
        return 1
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL",
                "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "IDDRX1F", "ODDRX2F", "DELAYG", "DCCA", "MULT18X18D"):
        if bel in usage:
            used = usage[bel]["used"]
            available = usage[bel]["available"]
            print(f"packed: {bel:14s} {used:6d} of {available:6d} ({100.0 * used / max(available, 1):.1f}%)")
    return 0


def main(argv):
    if len(argv) != 3 or argv[1] not in ("yosys", "nextpnr"):
        print("usage: utilization.py yosys LOG | nextpnr REPORT")
        return 2
    try:
        return from_yosys(argv[2]) if argv[1] == "yosys" else from_nextpnr(argv[2])
    except OSError as error:
        print(f"utilization: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
