#!/usr/bin/env python3
# =============================================================================
# ir_pins.py: a block abstract whose supply pins are cut into short pieces
# =============================================================================
"""Write a copy of a block's LEF abstract in which every supply pin shape is
cut along its length into pieces of at most --piece-um.

The static drop solver feeds a hard block's current into the middle of each
of its supply pin shapes. A slice's pins run its whole width, so its current
enters at one column of nine points. With the shapes cut, the same current
enters at one point per piece, spread along the pins as the slice's cells
draw it. The copy is used only by the project's own drop check.

Usage: ir_pins.py IN.lef OUT.lef --piece-um 10 [--nets VDD VSS]
"""

import argparse
import math
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def cut(x1, y1, x2, y2, piece):
    """Pieces of a rectangle along its longer side, each at most piece long."""
    horizontal = (x2 - x1) >= (y2 - y1)
    start, end = (x1, x2) if horizontal else (y1, y2)
    count = max(1, math.ceil((end - start) / piece - 1e-9))
    step = (end - start) / count
    pieces = []
    for index in range(count):
        low = start + index * step
        high = end if index == count - 1 else start + (index + 1) * step
        pieces.append((low, y1, high, y2) if horizontal else (x1, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--piece-um", type=float, required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    if args.piece_um <= 0:
        sys.exit("ir_pins: --piece-um must be positive")

    with open(args.lef_in) as lef:
        lines = lef.read().splitlines()

    out = []
    pin = None
    shapes = {net: 0 for net in args.nets}
    pieces = {net: 0 for net in args.nets}
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        match = RECT.match(line)
        if pin in shapes and match:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(match.group(i)) for i in range(2, 6))
            shapes[pin] += 1
            for piece in cut(x1, y1, x2, y2, args.piece_um):
                out.append("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + piece))
                pieces[pin] += 1
            continue
        out.append(line)

    for net in args.nets:
        if shapes[net] == 0:
            sys.exit("ir_pins: no shape of pin %s in %s" % (net, args.lef_in))
        print("ir_pins: %s %d shapes cut into %d pieces of at most %.2f um"
              % (net, shapes[net], pieces[net], args.piece_um))
    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
