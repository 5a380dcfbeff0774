#!/usr/bin/env python3
"""Copy a Verilog netlist with the INIT of one LUT4 inverted."""
import re
import sys

LUT = re.compile(r"(LUT4 #\(\s*\.INIT\(16'h)([0-9a-f]{4})(\)\s*\)\s*\S+\s*\()([^;]*?)(\);)")


def main(argv):
    if len(argv) != 4:
        print("usage: flip_lut.py NETLIST OUT NET")
        return 2
    source, target, net = argv[1:]
    text = open(source, encoding="ascii").read()

    # the one LUT whose output drives the net
    wanted = re.compile(r"\.Z\(\s*" + re.escape(net) + r"\s*\)")
    found = [match for match in LUT.finditer(text) if wanted.search(match.group(4))]
    if len(found) != 1:
        print(f"flip_lut: {len(found)} LUT4 outputs drive {net}, expected exactly one")
        return 1

    match = found[0]
    old = int(match.group(2), 16)
    new = old ^ 0xFFFF
    text = text[:match.start(2)] + f"{new:04x}" + text[match.end(2):]
    open(target, "w", encoding="ascii").write(text)
    line = text.count("\n", 0, match.start(2)) + 1
    print(f"flip_lut: LUT4 driving {net} at line {line}, INIT {old:04x} to {new:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
