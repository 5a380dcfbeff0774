#!/usr/bin/env python3
"""Pin and bank plan of the card, written from the Trellis package database."""
import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}

# Storage ports: bank, forwarded clock pin function and the two rows of their
# lane pairs, A/B pair first. A port's lanes sit in two neighboring rows.
RX_PORTS = [
    (7, "PCLKT7_0", [41, 38]),
    (7, "PCLKT7_1", [20, 17]),
    (6, "PCLKT6_0", [50, 53]),
    (6, "PCLKT6_1", [83, 86]),
]

# Output link: every A/B pair of bank 2, clock in the middle row
TX_BANK = 2
TX_CLOCK_ROW = 29

# Credit pairs in bank 3: outputs on A/B pairs, the input on a C/D pair
RX_CREDIT_ROWS = [53, 56, 83, 86]
TX_CREDIT_ROW = 53

# Top banks at 3.3 V; the oscillator pin feeds the upper right PLL
OSC_FUNCTION = "URC_GPLL1T_IN"
SPI_PINS = [
    ("spi_sck", "E6", "SPI clock, sampled in clk_ctrl"),
    ("spi_cs_n", "D6", "SPI select"),
    ("spi_mosi", "E7", "SPI data in"),
    ("spi_miso", "D7", "SPI data out"),
]
LED_PINS = ["A12", "A13", "B13", "C13"]

CLOCKS = [
    ("PORT", "osc_25m", 25.0),
    ("PORT", "rx_clk_p[0]", 250.0),
    ("PORT", "rx_clk_p[1]", 250.0),
    ("PORT", "rx_clk_p[2]", 250.0),
    ("PORT", "rx_clk_p[3]", 250.0),
    ("NET", "clk_rx[0]", 125.0),
    ("NET", "clk_rx[1]", 125.0),
    ("NET", "clk_rx[2]", 125.0),
    ("NET", "clk_rx[3]", 125.0),
    ("NET", "eclk_tx", 250.0),
    ("NET", "clk_tx", 125.0),
    ("NET", "clk_core", 90.0),
    ("NET", "clk_ctrl", 50.0),
]


class PlanError(Exception):
    pass


def load_pins(path):
    with open(path, encoding="utf-8") as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path}: no package {PACKAGE}")
    package = database["packages"][PACKAGE]
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, site in package.items():
        key = (site["col"], site["row"], site["pio"])
        if key not in metadata:
            raise PlanError(f"{path}: ball {ball} has no PIO metadata")
        meta = metadata[key]
        pins[ball] = {
            "ball": ball,
            "bank": meta["bank"],
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "function": meta.get("function", ""),
        }
    return pins


def find(pins, **fields):
    found = [p for p in pins.values() if all(p[k] == v for k, v in fields.items())]
    if len(found) != 1:
        raise PlanError(f"expected one pin with {fields}, found {len(found)}")
    return found[0]


def pair(pins, bank, row, first):
    """Return the true and complement balls of the pair that starts at PIO first."""
    second = {"A": "B", "C": "D"}[first]
    side = [p for p in pins.values() if p["bank"] == bank and p["row"] == row]
    true_pin = [p for p in side if p["pio"] == first]
    comp_pin = [p for p in side if p["pio"] == second]
    if len(true_pin) != 1 or len(comp_pin) != 1:
        raise PlanError(f"bank {bank} row {row}: no bonded {first}/{second} pair")
    return true_pin[0], comp_pin[0]


def plan(pins):
    ports = []

    def add(name, ball, io_type, direction, group, note, complement=None, **extra):
        ports.append(dict(name=name, ball=ball, io_type=io_type, direction=direction,
                          group=group, note=note, complement=complement, extra=extra))

    # oscillator
    osc = find(pins, function=OSC_FUNCTION)
    add("osc_25m", osc, "LVCMOS33", "in", "Oscillator", "GPLL input of the upper right PLL")

    # storage ports
    for port, (bank, clock_function, rows) in enumerate(RX_PORTS):
        group = f"Storage port {port}"
        clock = find(pins, function=clock_function)
        mate = {"A": "B", "C": "D"}[clock["pio"]]
        clock_comp = find(pins, bank=bank, row=clock["row"], col=clock["col"], pio=mate)
        add(f"rx_clk_p[{port}]", clock, "LVDS", "in", group,
            f"forwarded clock, {clock_function}", clock_comp, DIFFRESISTOR="100")
        lane = 0
        for row in rows:
            for first in ("A", "C"):
                true_pin, comp_pin = pair(pins, bank, row, first)
                add(f"rx_lane_p[{4 * port + lane}]", true_pin, "LVDS", "in", group,
                    f"lane {lane}", comp_pin, DIFFRESISTOR="100")
                lane += 1

    # output link
    tx_rows = sorted({p["row"] for p in pins.values() if p["bank"] == TX_BANK and p["pio"] == "A"})
    lane_rows = [r for r in tx_rows if r != TX_CLOCK_ROW]
    if len(lane_rows) != 8:
        raise PlanError(f"bank {TX_BANK} has {len(lane_rows)} A/B rows besides the clock, not 8")
    true_pin, comp_pin = pair(pins, TX_BANK, TX_CLOCK_ROW, "A")
    add("tx_clk_p", true_pin, "LVDS", "out", "Output link", "forwarded clock, true LVDS", comp_pin)
    for lane, row in enumerate(lane_rows):
        true_pin, comp_pin = pair(pins, TX_BANK, row, "A")
        add(f"tx_lane_p[{lane}]", true_pin, "LVDS", "out", "Output link",
            "true LVDS", comp_pin)

    # credits
    for port, row in enumerate(RX_CREDIT_ROWS):
        true_pin, comp_pin = pair(pins, 3, row, "A")
        add(f"rx_credit_p[{port}]", true_pin, "LVDS", "out", "Credit pairs",
            f"credit stream to port {port}, true LVDS", comp_pin)
    true_pin, comp_pin = pair(pins, 3, TX_CREDIT_ROW, "C")
    add("tx_credit_p", true_pin, "LVDS", "in", "Credit pairs", "credit stream from the host",
        comp_pin, DIFFRESISTOR="100")

    # SPI and status
    for name, ball, note in SPI_PINS:
        direction = "out" if name == "spi_miso" else "in"
        add(name, pins[ball], "LVCMOS33", direction, "SPI", note)
    for index, ball in enumerate(LED_PINS):
        add(f"status_led[{index}]", pins[ball], "LVCMOS33", "out", "Status", f"port {index} aligned")

    check(ports)
    return ports


def check(ports):
    used = {}
    for port in ports:
        for pin in (port["ball"], port["complement"]):
            if pin is None:
                continue
            if pin["ball"] in used:
                raise PlanError(f"ball {pin['ball']} used by {used[pin['ball']]} and {port['name']}")
            used[pin["ball"]] = port["name"]
        bank = port["ball"]["bank"]
        if bank not in BANK_VCCIO:
            raise PlanError(f"{port['name']} is in bank {bank}, which the card does not power")
        wanted = "3.3" if port["io_type"] == "LVCMOS33" else "2.5"
        if BANK_VCCIO[bank] != wanted:
            raise PlanError(f"{port['name']} needs {wanted} V but bank {bank} is at {BANK_VCCIO[bank]} V")
        if port["io_type"] == "LVDS":
            true_pio = port["ball"]["pio"]
            if port["direction"] == "out" and true_pio != "A":
                raise PlanError(f"{port['name']} is an LVDS output off an A/B pair")
            if bank not in (2, 3, 6, 7):
                raise PlanError(f"{port['name']} is an LVDS pair outside the side banks")


def lpf_text(ports):
    lines = [
        f"# Pin and clock constraints of the scan-offload card, {DEVICE} {PACKAGE}.",
        "# Generated by tools/pinplan.py from the Trellis package database. Do not edit.",
        "# Only the true pin of a differential pair is named.",
        "",
        "# Clocks",
    ]
    for kind, name, mhz in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz:g} MHZ;')
    group = None
    for port in ports:
        if port["group"] != group:
            group = port["group"]
            lines += ["", f"# {group}"]
        lines.append(f'LOCATE COMP "{port["name"]}" SITE "{port["ball"]["ball"]}";')
        settings = [f"IO_TYPE={port['io_type']}"]
        settings += [f"{key}={value}" for key, value in port["extra"].items()]
        lines.append(f'IOBUF PORT "{port["name"]}" {" ".join(settings)};')
    return "\n".join(lines) + "\n"


def table_text(ports):
    header = ("Port", "Ball", "Pair", "Bank", "PIO", "Standard", "Dir", "Use")
    rows = []
    for port in ports:
        pin = port["ball"]
        comp = port["complement"]
        pio = f"R{pin['row']}C{pin['col']}{pin['pio']}"
        rows.append((
            f"``{port['name']}``",
            pin["ball"],
            comp["ball"] if comp else "",
            str(pin["bank"]),
            pio + (f"/{comp['pio']}" if comp else ""),
            port["io_type"],
            port["direction"],
            port["note"],
        ))
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"


START = ".. pin table start, written by tools/pinplan.py\n"
END = ".. pin table end\n"


def doc_with_table(text, table):
    if START not in text or END not in text:
        raise PlanError("pin document has no pin table markers")
    head, rest = text.split(START, 1)
    _, tail = rest.split(END, 1)
    return head + START + "\n" + table + "\n" + END + tail


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB", DEFAULT_DB))
    parser.add_argument("--lpf", default="constraints/scan_card.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    parser.add_argument("--check", action="store_true",
                        help="fail if the constraints or the pin table differ from the plan")
    args = parser.parse_args(argv)

    try:
        ports = plan(load_pins(args.db))
        lpf = lpf_text(ports)
        with open(args.doc, encoding="utf-8") as handle:
            doc = handle.read()
        new_doc = doc_with_table(doc, table_text(ports))
    except (OSError, ValueError, KeyError, PlanError) as error:
        print(f"pinplan: {error}")
        return 1

    if args.check:
        stale = []
        try:
            with open(args.lpf, encoding="utf-8") as handle:
                if handle.read() != lpf:
                    stale.append(args.lpf)
        except OSError as error:
            print(f"pinplan: {error}")
            return 1
        if doc != new_doc:
            stale.append(args.doc)
        for path in stale:
            print(f"pinplan: {path} differs from the plan")
        print(f"pinplan: {len(ports)} ports, {'stale' if stale else 'up to date'}")
        return 1 if stale else 0

    with open(args.lpf, "w", encoding="utf-8") as handle:
        handle.write(lpf)
    with open(args.doc, "w", encoding="utf-8") as handle:
        handle.write(new_doc)
    print(f"pinplan: {len(ports)} ports written to {args.lpf} and {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
