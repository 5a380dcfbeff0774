# Holds the 250 MHz capture logic of ports 2 and 3 at its pins, run by nextpnr-ecp5 --pre-place
import collections
import re
import sys

PORTS = (2, 3)
LANES = 4
LEFT = 2
WIDEST = 12
SPARE = 2
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
OUTSIDE = "capture_outside"

PHY = re.compile(r"^(.*\[(\d+)\]\.phy\.primary_capture\.)")
TILE = re.compile(r"^X(\d+)/Y(\d+)/")


def held_prefixes(names):
    """Instance prefixes held at the pins: every lane's write side and the write
    count's Gray register in one region per port, the divider flops in one
    region at the forwarded clock pins."""
    phys = {}
    for name in names:
        found = PHY.match(name)
        if found:
            phys.setdefault(int(found.group(2)), found.group(1))
    missing = [port for port in PORTS if port not in phys]
    if missing:
        raise RuntimeError("capture place: no capture logic of port " + ", ".join(map(str, missing)))

    table = {}
    for port in PORTS:
        crossing = phys[port] + "crossing."
        table[f"capture{port}"] = ([f"{crossing}lane[{lane}]." for lane in range(LANES)]
                                   + [f"{crossing}write_sync.src_"])
    table["dividers"] = [phys[port] + "half_" for port in PORTS]
    return table


def match(names, table):
    """Region of each cell by prefix. A prefix that matches no cell is an error."""
    region_of = {}
    hits = collections.Counter()
    for cell in names:
        for region, prefixes in table.items():
            for prefix in prefixes:
                if cell.startswith(prefix):
                    region_of[cell] = region
                    hits[prefix] += 1
    missing = [prefix for prefixes in table.values() for prefix in prefixes if hits[prefix] == 0]
    if missing:
        raise RuntimeError("capture place: no cell matches " + ", ".join(missing))
    return region_of


def grow(name, pin_rows, demand, capacity_at):
    """Rectangle (x0, x1, y0, y1) from column LEFT over the pin rows and one row
    either side, widened until it has SPARE times the bels of every type that
    its cells need."""
    y0, y1 = min(pin_rows) - 1, max(pin_rows) + 1
    room = collections.Counter()
    for x1 in range(LEFT, LEFT + WIDEST):
        for y in range(y0, y1 + 1):
            room.update(capacity_at(x1, y))
        if all(room[kind] >= SPARE * used for kind, used in demand.items()):
            return (LEFT, x1, y0, y1), room
    short = ", ".join(f"{used} {kind} in {room[kind]}" for kind, used in demand.items()
                      if room[kind] < SPARE * used)
    raise RuntimeError(f"capture place: region {name} cannot hold its cells within {WIDEST} "
                       f"columns of rows {y0} to {y1} ({short}, {SPARE} times needed)")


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


def items(container):
    # the bindings give iterators that Python's for statement refuses
    found = []
    walker = container.__iter__()
    while True:
        try:
            found.append(walker.__next__())
        except StopIteration:
            return found


def tile_of(cell):
    for key, value in items(cell.attrs):
        if str(key) == "BEL":
            found = TILE.match(str(value))
            if found:
                return int(found.group(1)), int(found.group(2))
    return None


def driver_of(cell, port_name):
    for name, port in items(cell.ports):
        if str(name) == port_name and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell
    return None


def apply(ctx):
    cells = {}
    for name, cell in ctx.cells:
        cells[str(name)] = cell
    table = held_prefixes(cells)
    region_of = match(cells, table)
    matched = len(region_of)

    # A LUT and the flip-flops it feeds, a carry chain and a LUT RAM with its
    # read LUTs are placed as one cluster, and a cluster split between a region
    # and the rest of the die hangs the static legaliser, so the held set is
    # closed over those links.
    groups = Groups()
    for name, cell in cells.items():
        if str(cell.type) not in FABRIC:
            continue
        if "$" in name and ("$DPRAM_COMB" in name or "$RAMW_" in name):
            groups.join(name, name.split("$")[0] + "$RAM")
        for port_name, port in items(cell.ports):
            if port.net is None or str(port_name) not in ("F", "FCO"):
                continue
            for sink in items(port.net.users):
                if str(sink.port) in ("DI", "FCI"):
                    groups.join(name, str(sink.cell.name))
    members = collections.defaultdict(list)
    for name in groups.parent:
        if name in cells:
            members[groups.find(name)].append(name)
    for name in list(region_of):
        for other in members.get(groups.find(name), ()):
            if region_of.setdefault(other, region_of[name]) != region_of[name]:
                raise RuntimeError(f"capture place: {other} is linked to regions "
                                   f"{region_of[other]} and {region_of[name]}")

    # pin rows of each region
    pin_rows = collections.defaultdict(set)
    for name, region in region_of.items():
        cell = cells[name]
        if region == "dividers":
            # divider clock, through its global buffer, back to the clock pin
            source = driver_of(cell, "CLK")
            while source is not None and str(source.type) == "DCCA":
                source = driver_of(source, "CLKI")
            if source is not None and str(source.type) == "TRELLIS_IO" and tile_of(source):
                pin_rows[region].add(tile_of(source)[1])
            continue
        for port_name, port in items(cell.ports):
            if port.net is None or port.net.driver.cell is None:
                continue
            source = port.net.driver.cell
            if str(source.type) == "IOLOGIC" and tile_of(source):
                pin_rows[region].add((tile_of(source), str(source.name)))
    pins = {}
    for region in table:
        if region == "dividers":
            pins[region] = sorted(pin_rows[region])
            if not pins[region]:
                raise RuntimeError("capture place: no clock pin found for the dividers")
        else:
            lanes = sorted(pin_rows[region])
            if len(lanes) != LANES:
                raise RuntimeError(f"capture place: region {region} is fed by {len(lanes)} "
                                   f"I/O cells, expected {LANES}")
            pins[region] = sorted({tile[1] for tile, _ in lanes})

    # fabric bels by tile
    tiles = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in FABRIC:
            location = ctx.getBelLocation(bel)
            tiles[(location.x, location.y)].append((bel, kind))

    def capacity_at(x, y):
        return collections.Counter(kind for _, kind in tiles.get((x, y), ()))

    demand = collections.defaultdict(collections.Counter)
    for name, region in region_of.items():
        kind = str(cells[name].type)
        if kind not in FABRIC:
            raise RuntimeError(f"capture place: {name} is a {kind}, not a fabric cell")
        demand[region][kind] += 1

    rectangles = {}
    for region in table:
        rectangles[region] = grow(region, pins[region], demand[region], capacity_at)
    names = sorted(rectangles)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            ax0, ax1, ay0, ay1 = rectangles[first][0]
            bx0, bx1, by0, by1 = rectangles[second][0]
            if ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                raise RuntimeError(f"capture place: regions {first} and {second} overlap")

    held_tiles = set()
    for region, ((x0, x1, y0, y1), _) in rectangles.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                held_tiles.add((x, y))
                for bel, _ in tiles.get((x, y), ()):
                    ctx.addBelToRegion(region, bel)
    for name, region in region_of.items():
        ctx.constrainCellToRegion(name, region)

    # The regions are kept clear of every other fabric cell. The static
    # legaliser places large clusters first, so the receive logic that crowds
    # the pins would otherwise fill a region before the held pairs and
    # registers come up, and a cluster with no free bel in its region is
    # searched for without end.
    ctx.createRectangularRegion(OUTSIDE, 1, 1, 0, 0)
    for tile, found in tiles.items():
        if tile not in held_tiles:
            for bel, _ in found:
                ctx.addBelToRegion(OUTSIDE, bel)
    kept_out = 0
    for name, cell in cells.items():
        if name not in region_of and str(cell.type) in FABRIC:
            ctx.constrainCellToRegion(name, OUTSIDE)
            kept_out += 1

    print(f"capture place: {len(region_of)} cells held, {matched} by name and "
          f"{len(region_of) - matched} linked to them by cluster, "
          f"{kept_out} other fabric cells kept out of {len(held_tiles)} tiles")
    for region, ((x0, x1, y0, y1), room) in sorted(rectangles.items()):
        used = demand[region]
        print(f"capture place: {region:9s} pins in rows {' '.join(map(str, pins[region]))}, "
              f"columns {x0} to {x1}, rows {y0} to {y1}: "
              f"{used['TRELLIS_COMB']}/{room['TRELLIS_COMB']} LUT "
              f"{used['TRELLIS_FF']}/{room['TRELLIS_FF']} FF "
              f"{used['TRELLIS_RAMW']}/{room['TRELLIS_RAMW']} RAMW")


def self_test():
    """A renamed lane, a missing port and a region too small must be refused."""
    names = []
    for port in PORTS:
        phy = f"storage[{port}].phy.primary_capture."
        names += [f"{phy}crossing.lane[{lane}].count_FF" for lane in range(LANES)]
        names += [f"{phy}crossing.write_sync.src_gray_FF", f"{phy}half_FF", f"{phy}crossing.word_FF"]
    table = held_prefixes(names)
    region_of = match(names, table)
    assert region_of["storage[3].phy.primary_capture.crossing.lane[2].count_FF"] == "capture3"
    assert region_of["storage[2].phy.primary_capture.half_FF"] == "dividers"
    assert "storage[2].phy.primary_capture.crossing.word_FF" not in region_of

    failures = 0
    renamed = [name.replace("storage[3].phy.primary_capture.crossing.lane[2].",
                            "storage[3].phy.primary_capture.crossing.slot[2].") for name in names]
    without = [name for name in names if not name.startswith("storage[2].")]
    for label, bad in (("renamed lane", renamed), ("missing port", without)):
        try:
            match(bad, held_prefixes(bad))
        except RuntimeError as error:
            print(f"capture place self-test: {label} refused ({error})")
        else:
            print(f"capture place self-test: {label} was accepted")
            failures += 1

    # a logic tile holds 8 LUTs and 8 flip-flops, block RAM rows hold none
    def capacity_at(x, y):
        if y == 82:
            return collections.Counter()
        return collections.Counter({"TRELLIS_COMB": 8, "TRELLIS_FF": 8, "TRELLIS_RAMW": 1})

    rectangle, room = grow("capture3", [83, 86], collections.Counter(TRELLIS_COMB=60, TRELLIS_RAMW=4),
                           capacity_at)
    assert rectangle == (2, 4, 82, 87) and room["TRELLIS_COMB"] == 120, (rectangle, room)
    try:
        grow("capture3", [83, 86], collections.Counter(TRELLIS_COMB=400), capacity_at)
    except RuntimeError as error:
        print(f"capture place self-test: region too small refused ({error})")
    else:
        print("capture place self-test: region too small was accepted")
        failures += 1

    if failures:
        return 1
    print("capture place self-test: pass")
    return 0


if "ctx" in globals():
    apply(ctx)  # noqa: F821
elif __name__ != "__main__":
    pass
elif sys.argv[1:] == ["--self-test"]:
    sys.exit(self_test())
else:
    print("usage: nextpnr-ecp5 ... --pre-place capture_place.py, or capture_place.py --self-test")
    sys.exit(2)
