# Region constraints for the whole card, run by nextpnr-ecp5 --pre-place
import collections
import sys

# logic rows of the LFE5U-85F are 2 to 93 and columns 2 to 124; rows 22, 46,
# 70 and 82 hold the block RAMs and rows 10, 34 and 58 the multipliers
LEFT, RIGHT = 2, 124

BANDS = {1: (2, 26), 0: (27, 48), 2: (49, 73), 3: (74, 93)}
RECEIVE_LAST_COLUMN = {1: 20, 0: 22, 2: 21, 3: 25}
OUTPUT = (117, 124, 11, 69)
OUTPUT_RAM = (105, 124, 22, 46)
REGISTERS = (30, 76, 2, 9)
REGISTERS_RAM = (30, 76, 22, 22)

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Only the block RAMs are held, and the logic follows them. The static
# placer spreads cells without regard to regions, and with the logic held as
# well its legaliser gave up or ran for over half an hour.
HELD = ("DP16KD",)


def subtract(rect, holes):
    """Split rect (x0, x1, y0, y1) into rectangles that miss every hole."""
    pieces = [rect]
    for hx0, hx1, hy0, hy1 in holes:
        kept = []
        for x0, x1, y0, y1 in pieces:
            if hx0 > x1 or hx1 < x0 or hy0 > y1 or hy1 < y0:
                kept.append((x0, x1, y0, y1))
                continue
            if y0 < hy0:
                kept.append((x0, x1, y0, hy0 - 1))
            if y1 > hy1:
                kept.append((x0, x1, hy1 + 1, y1))
            top, bottom = max(y0, hy0), min(y1, hy1)
            if x0 < hx0:
                kept.append((x0, hx0 - 1, top, bottom))
            if x1 > hx1:
                kept.append((hx1 + 1, x1, top, bottom))
        pieces = kept
    return pieces


def regions():
    """Each region: name, instance-path prefixes, logic rectangles (x0, x1, y0, y1)
    and block RAM rectangles. Logic rectangles never overlap, block RAM ones can."""
    table = []
    for port in (1, 0, 2, 3):
        first, last = BANDS[port]
        receive = (LEFT, RECEIVE_LAST_COLUMN[port], first, last)
        table.append((f"engines{port}",
                      [f"storage[{port}].engines.", f"storage[{port}].job_slice.",
                       f"storage[{port}].credit_crossing."],
                      subtract((LEFT, RIGHT, first, last), [receive, OUTPUT, REGISTERS]),
                      [(LEFT, RIGHT, first, last)]))
        table.append((f"receive{port}",
                      [f"storage[{port}].phy.", f"storage[{port}].receive.",
                       f"storage[{port}].rx_reset.", f"storage[{port}].rx_path_reset."],
                      [receive], []))
    table.append(("output", ["output_side.", "transmit.", "tx_reset.", "tx_path_reset."],
                  [OUTPUT], [OUTPUT_RAM]))
    table.append(("registers", ["registers.", "ctrl_reset."], [REGISTERS], [REGISTERS_RAM]))
    return table


def match(names, table):
    """Region of each cell by its longest matching prefix, and cells per prefix."""
    prefixes = sorted(((prefix, name) for name, patterns, _, _ in table for prefix in patterns),
                      key=lambda entry: -len(entry[0]))
    hits = collections.Counter()
    region_of = {}
    for cell in names:
        for prefix, region in prefixes:
            if cell.startswith(prefix):
                region_of[cell] = region
                hits[prefix] += 1
                break
    missing = [prefix for prefix, _ in prefixes if hits[prefix] == 0]
    if missing:
        raise RuntimeError("floorplan: no cell matches " + ", ".join(sorted(missing)))
    return region_of, hits


def follow_groups(region_of, groups):
    """Give every cell of a carry chain or LUT-FF pair one region, the majority's."""
    moved = 0
    for group in groups:
        votes = collections.Counter(region_of[cell] for cell in group if cell in region_of)
        if not votes:
            continue
        winner = votes.most_common(1)[0][0]
        for cell in group:
            if region_of.get(cell) != winner:
                moved += 1
                region_of[cell] = winner
    return moved


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, cell):
        self.parent.setdefault(cell, cell)
        while self.parent[cell] != cell:
            self.parent[cell] = self.parent[self.parent[cell]]
            cell = self.parent[cell]
        return cell

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def sets(self):
        members = collections.defaultdict(list)
        for cell in self.parent:
            members[self.find(cell)].append(cell)
        return [group for group in members.values() if len(group) > 1]


def users_of(net):
    # the users binding gives an iterator that Python's for statement refuses
    found = []
    walker = net.users.__iter__()
    while True:
        try:
            found.append(walker.__next__())
        except StopIteration:
            return found


def apply(ctx):
    table = regions()

    # fabric bels by tile
    tiles = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in FABRIC:
            location = ctx.getBelLocation(bel)
            tiles[(location.x, location.y)].append((bel, kind))

    types = {}
    groups = Groups()
    for name, cell in ctx.cells:
        kind = str(cell.type)
        if kind not in FABRIC:
            continue
        types[name] = kind
        for port_name, port in cell.ports:
            net = port.net
            if net is None or str(port_name) not in ("FCO", "F"):
                continue
            # nextpnr keeps a LUT with a flip-flop it feeds, and a carry chain,
            # as one cluster, and split between two regions the static placer
            # never ends
            for sink in users_of(net):
                sink_port = str(sink.port)
                if sink_port == "FCI" or sink_port == "DI":
                    groups.join(name, str(sink.cell.name))

    region_of, hits = match(types, table)
    moved = follow_groups(region_of, groups.sets())

    # capacity of every region, cells per region
    demand = collections.defaultdict(collections.Counter)
    for cell, region in region_of.items():
        demand[region][types[cell]] += 1
    members = {}
    for name, _, rectangles, ram_rectangles in table:
        found = {}
        for (x0, x1, y0, y1), kinds in ([(rect, FABRIC) for rect in rectangles]
                                        + [(rect, ("DP16KD",)) for rect in ram_rectangles]):
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    for bel, kind in tiles.get((x, y), ()):
                        if kind in kinds:
                            found[bel] = kind
        members[name] = found
    capacity = {name: collections.Counter(found.values()) for name, found in members.items()}

    # A cell placed on a bel of another region's logic is ripped up by that
    # region's cells, and they in turn by it, until the static legaliser gives
    # up, so logic regions must not share a bel.
    owner = {}
    problems = []
    for name, found in members.items():
        for bel, kind in found.items():
            if kind != "DP16KD":
                if bel in owner:
                    problems.append(f"regions {owner[bel]} and {name} share logic bels")
                    break
                owner[bel] = name

    for name, _, _, _ in table:
        if not demand[name]:
            problems.append(f"region {name} gets no cell")
        for kind, used in demand[name].items():
            # a cell whose region has no free bel of its type hangs the static placer
            if used > capacity[name][kind]:
                problems.append(f"region {name} needs {used} {kind} and holds {capacity[name][kind]}")
    if problems:
        raise RuntimeError("floorplan: " + "; ".join(problems))

    for name, _, rectangles, _ in table:
        x0, x1, y0, y1 = rectangles[0]
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        for bel in members[name]:
            ctx.addBelToRegion(name, bel)
    held = collections.Counter()
    for cell, region in region_of.items():
        if types[cell] in HELD:
            ctx.constrainCellToRegion(cell, region)
            held[region] += 1

    print(f"floorplan: {len(region_of)} of {len(types)} fabric cells matched, "
          f"{moved} moved to follow their carry chain or LUT, "
          f"{sum(held.values())} held ({' '.join(HELD)})")
    print(f"floorplan: {'region':10s} {'held':>6s} {'LUT':>13s} {'fill':>6s} {'FF':>13s} "
          f"{'DP16KD':>9s}")
    for name, _, _, _ in table:
        used, room = demand[name], capacity[name]
        print(f"floorplan: {name:10s} {held[name]:6d} "
              f"{used['TRELLIS_COMB']:6d}/{room['TRELLIS_COMB']:6d} "
              f"{100.0 * used['TRELLIS_COMB'] / max(room['TRELLIS_COMB'], 1):5.1f}% "
              f"{used['TRELLIS_FF']:6d}/{room['TRELLIS_FF']:6d} "
              f"{used['DP16KD']:3d}/{room['DP16KD']:3d}")

    # a band is its port's engine and receive regions
    for port in (1, 0, 2, 3):
        parts = (f"engines{port}", f"receive{port}")
        luts = sum(demand[name]["TRELLIS_COMB"] for name in parts)
        room = sum(capacity[name]["TRELLIS_COMB"] for name in parts)
        first, last = BANDS[port]
        print(f"floorplan: band of port {port}, rows {first} to {last}: "
              f"{luts}/{room} LUT ({100.0 * luts / room:.1f}%)")


def self_test():
    """The matcher must refuse a netlist in which one instance was renamed."""
    table = regions()
    names = [prefix + "cell" for _, patterns, _, _ in table for prefix in patterns]
    region_of, _ = match(names, table)
    assert region_of["storage[3].engines.cell"] == "engines3"
    assert region_of["output_side.cell"] == "output"

    renamed = [name.replace("storage[2].receive.", "storage[2].rx_port.") for name in names]
    try:
        match(renamed, table)
    except RuntimeError as error:
        print(f"floorplan self-test: renamed instance refused ({error})")
    else:
        print("floorplan self-test: renamed instance was accepted")
        return 1

    chain = ["storage[0].engines.a", "$nextpnr_CCU2C_1$CCU2_COMB0", "storage[0].engines.b",
             "output_side.c"]
    region_of = {"storage[0].engines.a": "engines0", "storage[0].engines.b": "engines0",
                 "output_side.c": "output"}
    follow_groups(region_of, [chain])
    assert set(region_of.values()) == {"engines0"} and len(region_of) == 4
    print("floorplan self-test: pass")
    return 0


if "ctx" in globals():
    apply(ctx)  # noqa: F821
elif sys.argv[1:] == ["--self-test"]:
    sys.exit(self_test())
else:
    print("usage: nextpnr-ecp5 ... --pre-place floorplan.py, or floorplan.py --self-test")
    sys.exit(2)
