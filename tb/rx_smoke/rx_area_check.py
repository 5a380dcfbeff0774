#!/usr/bin/env python3
"""Sum the packed logic cells of the receive side units against a budget.
Usage: rx_area_check.py BUDGET NEXTPNR_LOG...
"""
import re
import sys

CELL_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def cells(log_path):
    text = open(log_path, encoding="utf-8", errors="replace").read()
    if "Program finished normally" not in text:
        raise ValueError(f"{log_path}: nextpnr did not finish normally")
    found = {}
    for cell in CELL_TYPES:
        match = re.search(r"^Info:\s+%s:\s+(\d+)/\s*\d+" % cell, text, re.MULTILINE)
        if not match:
            raise ValueError(f"{log_path}: no {cell} line in the utilisation table")
        found[cell] = int(match.group(1))
    return found


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    try:
        budget = int(argv[1])
        counts = {path: cells(path) for path in argv[2:]}
    except (OSError, ValueError) as error:
        print(f"rx_area_check: {error}")
        return 1
    total = {cell: sum(c[cell] for c in counts.values()) for cell in CELL_TYPES}
    for path, c in counts.items():
        print("rx_area_check: " + "  ".join(f"{cell} {c[cell]:5d}" for cell in CELL_TYPES) + f"  {path}")
    print("rx_area_check: " + "  ".join(f"{cell} {total[cell]:5d}" for cell in CELL_TYPES) + "  total")
    if total["TRELLIS_COMB"] > budget:
        print(f"rx_area_check: {total['TRELLIS_COMB']} logic cells, over the budget of {budget}")
        return 1
    print(f"rx_area_check: {total['TRELLIS_COMB']} logic cells within the budget of {budget}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
