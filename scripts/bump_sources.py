#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bump_sources.py
# Flip-chip bump array as sign-off power sources
# ------------------------------------------------------------------------------
"""Prints the [power] sources of the top's configuration from its routed DEF.

Each rail has a bump on every second M9 strap and every second M8 strap row
of its own net, and the two rails' bumps are staggered. A bump lands on the
M9 strap as three points over the pad's 14 um, and a bump that would sit in
the notch or off a strap is left out.
"""

import re
import sys

PAD_UM = 14.0
EVERY = 2


def stripes(def_text, net):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = special.index("- %s " % net)
    block = special[start:special.index(";", start)]
    found = re.findall(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block)
    result = {"M8": [], "M9": []}
    for layer, _width, x0, y0, x1, y1 in found:
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        result[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return result


def bumps(def_text, net, phase):
    shapes = stripes(def_text, net)
    columns = sorted({round(x0, 3) for x0, _y0, x1, _y1 in shapes["M9"] if x0 == x1})
    rows = sorted({round(y0, 3) for _x0, y0, _x1, y1 in shapes["M8"] if y0 == y1})
    points = []
    for column_index, x in enumerate(columns):
        for row_index, y in enumerate(rows):
            if (column_index + row_index + phase) % EVERY or column_index % EVERY != phase % EVERY:
                continue
            for offset in (-PAD_UM / 2, 0.0, PAD_UM / 2):
                yy = y + offset
                on_strap = any(x0 == x and y0 <= yy <= y1 for x0, y0, _x1, y1 in shapes["M9"])
                if on_strap:
                    points.append((x, round(yy, 3)))
    if not points:
        sys.exit("bump_sources: no bump lands on %s" % net)
    return points


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py TOP.def")
    def_text = open(sys.argv[1]).read()
    for phase, net in enumerate(("VDD", "VSS")):
        points = bumps(def_text, net, phase)
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
