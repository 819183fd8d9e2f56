#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_spread.py
# Cell area by 10 um bin and near each edge of a routed level
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_components  # noqa: E402

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef/*.lef"
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL cell spread: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, sizes):
    components = def_components.read(path, "cell spread")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no ROW")
    cells = []
    for component in components.values():
        if component.status not in ("PLACED", "FIXED"):
            continue
        if component.master not in sizes:
            fail(f"{path}: no size for {component.master}")
        if LEFT_OUT.match(component.master):
            continue
        width, height = sizes[component.master]
        cells.append((component.x / scale, component.y / scale, width, height))
    return rows, scale, cells


def main():
    parser = argparse.ArgumentParser(description="Cell area by bin and near the edges of a routed level.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--band", type=float, default=20.0)
    args = parser.parse_args()

    sizes = read_sizes(sorted(glob.glob(PLATFORM_LEF)))
    rows, scale, cells = read_def(args.def_path, sizes)
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x0, y0 = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale if int(count_x) > 1 else 0
        height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
        row_boxes.append((x0, y0, x0 + width, y0 + height))
    x_low = min(box[0] for box in row_boxes)
    y_low = min(box[1] for box in row_boxes)
    x_high = max(box[2] for box in row_boxes)
    y_high = max(box[3] for box in row_boxes)

    def overlap(a_low, a_high, b_low, b_high):
        return max(0.0, min(a_high, b_high) - max(a_low, b_low))

    columns = int((x_high - x_low) / args.bin + 0.999)
    lines = int((y_high - y_low) / args.bin + 0.999)
    cell_area = [[0.0] * columns for _ in range(lines)]
    row_area = [[0.0] * columns for _ in range(lines)]
    for index_y in range(lines):
        for index_x in range(columns):
            bx0, by0 = x_low + index_x * args.bin, y_low + index_y * args.bin
            for box in row_boxes:
                row_area[index_y][index_x] += overlap(box[0], box[2], bx0, bx0 + args.bin) * \
                    overlap(box[1], box[3], by0, by0 + args.bin)
    total = 0.0
    west = 0.0
    north = 0.0
    for x, y, width, height in cells:
        area = width * height
        total += area
        west += overlap(x, x + width, x_low, x_low + args.band) * height
        north += overlap(y, y + height, y_high - args.band, y_high) * width
        for index_y in range(max(0, int((y - y_low) / args.bin)), min(lines, int((y + height - y_low) / args.bin) + 1)):
            for index_x in range(max(0, int((x - x_low) / args.bin)), min(columns, int((x + width - x_low) / args.bin) + 1)):
                bx0, by0 = x_low + index_x * args.bin, y_low + index_y * args.bin
                cell_area[index_y][index_x] += overlap(x, x + width, bx0, bx0 + args.bin) * \
                    overlap(y, y + height, by0, by0 + args.bin)
    densest = (0.0, 0, 0)
    sparse = 0
    bins = 0
    for index_y in range(lines):
        for index_x in range(columns):
            if row_area[index_y][index_x] < 0.5 * args.bin * args.bin:
                continue
            bins += 1
            share = cell_area[index_y][index_x] / row_area[index_y][index_x]
            if share > densest[0]:
                densest = (share, x_low + index_x * args.bin, y_low + index_y * args.bin)
            if share < 0.10:
                sparse += 1
    rows_total = sum(sum(line) for line in row_area)
    print(f"cell spread: {args.def_path}: {len(cells)} cells, {total:.1f} um2 over {rows_total:.1f} um2 of rows "
          f"({total / rows_total:.1%})")
    print(f"cell spread: within {args.band:.0f} um of the west edge {west / total:.1%}, of the north edge "
          f"{north / total:.1%}")
    print(f"cell spread: densest {args.bin:.0f} um bin {densest[0]:.1%} at x = {densest[1]:.0f}, y = {densest[2]:.0f} um; "
          f"{sparse} of {bins} bins under 10%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
