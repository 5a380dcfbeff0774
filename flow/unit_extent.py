#!/usr/bin/env python3
"""Where each unit of a placed nextpnr design lies on the tile grid."""
import collections
import json
import re
import sys

# unit name and instance prefixes, first match wins
UNITS = [
    ("engine pair, port 0", ("storage[0].engines",)),
    ("engine pair, port 1", ("storage[1].engines",)),
    ("engine pair, port 2", ("storage[2].engines",)),
    ("engine pair, port 3", ("storage[3].engines",)),
    ("receive side, port 0", ("storage[0]",)),
    ("receive side, port 1", ("storage[1]",)),
    ("receive side, port 2", ("storage[2]",)),
    ("receive side, port 3", ("storage[3]",)),
    ("output side", ("output_side", "transmit", "tx_reset", "tx_path_reset")),
    ("register port", ("registers", "ctrl_reset")),
]


def unit_of(name):
    name = name.lstrip("\\")
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main(argv):
    if len(argv) != 2:
        print("usage: unit_extent.py PLACED_JSON")
        return 2
    design = json.load(open(argv[1], encoding="utf-8"))
    module = next(iter(design["modules"].values()))
    columns = collections.defaultdict(list)
    rows = collections.defaultdict(list)
    ram_rows = collections.defaultdict(collections.Counter)
    unnamed = 0
    for name, cell in module["cells"].items():
        found = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not found:
            continue
        unit = unit_of(name)
        if unit is None:
            unnamed += 1
            continue
        x, y = int(found.group(1)), int(found.group(2))
        columns[unit].append(x)
        rows[unit].append(y)
        if cell["type"] == "DP16KD":
            ram_rows[unit][y] += 1
    if not columns:
        print(f"unit_extent: no placed cell of a known unit in {argv[1]}")
        return 1

    # The 5th and 95th percentiles leave out the few cells that the placer
    # pulls toward a distant neighbour.
    print("unit_extent: unit, cells, columns and rows holding 90% of its cells, centre, block RAM rows")
    for unit, _ in UNITS:
        if unit not in columns:
            print(f"unit_extent: {unit}: no placed cell")
            return 1
        xs, ys = columns[unit], rows[unit]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        rams = " ".join(f"{row}:{count}" for row, count in sorted(ram_rows[unit].items())) or "none"
        print(f"unit_extent: {unit:22s} {len(xs):6d}  columns {percentile(xs, 0.05):3d} to {percentile(xs, 0.95):3d}"
              f"  rows {percentile(ys, 0.05):2d} to {percentile(ys, 0.95):2d}"
              f"  centre {centre[0]:5.1f},{centre[1]:5.1f}  RAM rows {rams}")
    print(f"unit_extent: {unnamed} placed cells outside the named units (clocks, pins, nextpnr's own cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
