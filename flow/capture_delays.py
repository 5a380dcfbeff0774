# Routed delays of the 250 MHz capture logic, run by nextpnr-ecp5 --run on a routed design
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import capture_place  # noqa: E402


def report(ctx):
    cells = {}
    for name, cell in ctx.cells:
        cells[str(name)] = cell
    region_of = capture_place.match(cells, capture_place.held_prefixes(cells))

    # placed extent of every region
    extent = {}
    for name, region in region_of.items():
        bel = cells[name].bel
        if bel is None or str(bel) == "":
            raise SystemExit(f"capture delays: {name} is not placed")
        location = ctx.getBelLocation(bel)
        x0, x1, y0, y1 = extent.get(region, (location.x, location.x, location.y, location.y))
        extent[region] = (min(x0, location.x), max(x1, location.x),
                          min(y0, location.y), max(y1, location.y))

    # IDDRX1F outputs into the capture write side
    worst = collections.defaultdict(lambda: collections.defaultdict(float))
    seen = 0
    for name, net in ctx.nets:
        source = net.driver.cell
        if source is None or str(source.type) != "IOLOGIC":
            continue
        for user in capture_place.items(net.users):
            region = region_of.get(str(user.cell.name))
            if region is None:
                continue
            delay = ctx.getNetinfoRouteDelay(net, user)
            if not 0 <= delay < 1000000:
                raise SystemExit(f"capture delays: {name} to {user.cell.name} is not routed")
            sink = "RAM" if str(user.cell.type) == "TRELLIS_RAMW" else "register"
            pin = f"{source.name} ({ctx.getBelLocation(source.bel).y})"
            worst[(region, pin)][sink] = max(worst[(region, pin)][sink], ctx.getDelayNS(delay))
            seen += 1
    if not seen:
        raise SystemExit("capture delays: no IDDRX1F output feeds the capture logic")

    for (region, pin), sinks in sorted(worst.items()):
        if set(sinks) != {"RAM", "register"}:
            raise SystemExit(f"capture delays: {pin} feeds {' and '.join(sinks)} only")
        print(f"capture delays: {region} {pin}: {sinks['RAM']:.3f} ns to the RAM, "
              f"{sinks['register']:.3f} ns to the first pair register")
    # divider outputs to their global buffers
    for name, cell in sorted(cells.items()):
        if region_of.get(name) != "dividers" or str(cell.type) != "TRELLIS_FF":
            continue
        net = [port.net for port_name, port in capture_place.items(cell.ports) if str(port_name) == "Q"][0]
        for user in capture_place.items(net.users):
            if str(user.cell.type) == "DCCA":
                buffer = ctx.getBelLocation(user.cell.bel)
                print(f"capture delays: {name} to its global buffer at X{buffer.x}/Y{buffer.y}: "
                      f"{ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)):.3f} ns")

    for region, (x0, x1, y0, y1) in sorted(extent.items()):
        lanes = [sinks["RAM"] for (name, _), sinks in worst.items() if name == region]
        worst_ram = f", worst {max(lanes):.3f} ns to the RAM" if lanes else ""
        print(f"capture delays: {region} placed in columns {x0} to {x1}, rows {y0} to {y1}{worst_ram}")


if "ctx" in globals():
    report(ctx)  # noqa: F821
else:
    print("usage: nextpnr-ecp5 --json placed.json --run capture_delays.py")
    sys.exit(2)
