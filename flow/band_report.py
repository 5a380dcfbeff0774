#!/usr/bin/env python3
"""Band fills, boundary crossings and wire demand of a placed nextpnr design."""
import argparse
import collections
import importlib.util
import json
import os
import re
import sys

LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]
LUTS_PER_TILE = 8


def load_floorplan():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def inside(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, x1, y0, y1 in rectangles)


def read_design(path):
    design = json.load(open(path, encoding="utf-8"))
    module = next(iter(design["modules"].values()))
    glob = {bit for net in module["netnames"].values()
            if "ECP5_IS_GLOBAL" in net.get("attributes", {}) for bit in net["bits"]}
    where, kinds, pins = {}, {}, collections.defaultdict(list)
    for name, cell in module["cells"].items():
        found = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not found:
            continue
        where[name] = (int(found.group(1)), int(found.group(2)))
        kinds[name] = cell["type"]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int) and bit not in glob:
                    pins[bit].append((name, port, directions.get(port)))
    return where, kinds, pins


def regions_of(floorplan, table, kinds, pins):
    fabric = [name for name, kind in kinds.items() if kind in floorplan.FABRIC]
    region_of, _ = floorplan.match(fabric, [(name, prefixes) for name, prefixes, _, _ in table])
    groups = floorplan.Groups()
    for net_pins in pins.values():
        drivers = [cell for cell, port, _ in net_pins if port in ("F", "FCO")]
        for driver in drivers:
            for cell, port, _ in net_pins:
                if port in ("DI", "FCI"):
                    groups.join(driver, cell)
    floorplan.follow_groups(region_of, groups.sets())
    return region_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--regions", required=True, help="floorplan.json of the run")
    parser.add_argument("--heat-map", help="write the wire demand per tile as CSV")
    args = parser.parse_args()

    floorplan = load_floorplan()
    plan = json.load(open(args.regions, encoding="utf-8"))
    table = plan["regions"]
    bands = {int(port): rows for port, rows in plan["bands"].items()}
    where, kinds, pins = read_design(args.placed)
    if not where:
        print(f"band_report: no placed cell in {args.placed}")
        return 1
    region_of = regions_of(floorplan, table, kinds, pins)
    rectangles = {name: rects for name, _, rects, _ in table}
    ram_rectangles = {name: rects for name, _, _, rects in table}

    # fill of every band as placed, all owners counted
    lut_map = collections.Counter(where[cell] for cell in where if kinds[cell] == "TRELLIS_COMB")
    for port in (1, 0, 2, 3):
        used, room = plan["band_luts"][str(port)]
        print(f"band_report: port {port} band, rows {bands[port][0]} to {bands[port][1]}: "
              f"{used} of {room} LUTs matched ({100.0 * used / room:.1f}%)")
    print("band_report: band           rows      LUTs placed in rows   fill   full tiles")
    for port in (1, 0, 2, 3):
        first, last = bands[port]
        rows = [row for row in LOGIC_ROWS if first <= row <= last]
        used = sum(lut_map[(x, row)] for x in range(2, 125) for row in rows)
        room = len(rows) * 123 * LUTS_PER_TILE
        full = sum(lut_map[(x, row)] >= LUTS_PER_TILE for x in range(2, 125) for row in rows)
        print(f"band_report: port {port}        {first:2d} to {last:2d}  {used:6d} of {room:6d}"
              f"      {100.0 * used / room:5.1f}%  {full:5d} of {len(rows) * 123}")
    used = sum(lut_map[(x, row)] for x in range(2, 125) for row in LOGIC_ROWS)
    print(f"band_report: die                     {used:6d} of {len(LOGIC_ROWS) * 123 * 8:6d}"
          f"      {100.0 * used / (len(LOGIC_ROWS) * 123 * 8):5.1f}%")

    # cells of each region placed outside it
    print("band_report: region      LUTs outside  FFs outside  DP16KD outside  of cells")
    outside = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    for cell, region in region_of.items():
        x, y = where[cell]
        total[region] += 1
        rects = rectangles[region]
        if kinds[cell] == "DP16KD":
            rects = rects + ram_rectangles[region]
        if not inside(x, y, rects):
            outside[region][kinds[cell]] += 1
    for name, _, _, _ in table:
        counts = outside[name]
        print(f"band_report: {name:10s}  {counts['TRELLIS_COMB']:12d} {counts['TRELLIS_FF']:12d}"
              f" {counts['DP16KD']:15d}  {total[name]:8d}")

    # nets across every band edge and region edge
    boxes = []
    edges = collections.Counter()
    region_nets = collections.Counter()
    band_edges = [bands[port][1] for port in (1, 0, 2)]
    for bit, net_pins in pins.items():
        cells = {cell for cell, _, _ in net_pins if cell in where}
        if len(cells) < 2:
            continue
        spots = [where[cell] for cell in cells]
        xs, ys = [x for x, _ in spots], [y for _, y in spots]
        boxes.append((min(xs), max(xs), min(ys), max(ys)))
        for edge in band_edges:
            if min(ys) <= edge < max(ys):
                edges[edge] += 1
        for name in rectangles:
            flags = {inside(x, y, rectangles[name]) for x, y in spots}
            if len(flags) == 2:
                region_nets[name] += 1
    print("band_report: band edge   nets across")
    for edge in band_edges:
        print(f"band_report: rows {edge}/{edge + 1}  {edges[edge]:8d}")
    print("band_report: region      nets across its edge")
    for name, _, _, _ in table:
        print(f"band_report: {name:10s}  {region_nets[name]:8d}")

    # wire demand: every net spreads its half perimeter evenly over its box
    demand = [[0.0] * 97 for _ in range(129)]
    for x0, x1, y0, y1 in boxes:
        width, height = x1 - x0 + 1, y1 - y0 + 1
        share = (width + height - 1) / (width * height)
        demand[x0][y0] += share
        demand[x1 + 1][y0] -= share
        demand[x0][y1 + 1] -= share
        demand[x1 + 1][y1 + 1] += share
    for x in range(129):
        for y in range(1, 97):
            demand[x][y] += demand[x][y - 1]
    for x in range(1, 129):
        for y in range(97):
            demand[x][y] += demand[x - 1][y]
    print("band_report: band      mean demand  98th percentile  peak (x, y)")
    for port in (1, 0, 2, 3):
        first, last = bands[port]
        block = sorted((demand[x][row], x, row) for x in range(2, 125) for row in LOGIC_ROWS
                       if first <= row <= last)
        mean = sum(value for value, _, _ in block) / len(block)
        high = block[int(0.98 * (len(block) - 1))][0]
        peak, x, row = block[-1]
        print(f"band_report: port {port}    {mean:10.2f}  {high:15.2f}  {peak:6.2f} ({x}, {row})")
    if args.heat_map:
        with open(args.heat_map, "w", encoding="utf-8") as handle:
            for y in range(96):
                handle.write(",".join(f"{demand[x][y]:.2f}" for x in range(128)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
