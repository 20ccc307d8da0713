#!/usr/bin/env python3
"""Spare-cell area and coverage of a routed level, from its DEF."""

import argparse
import re
import sys

import numpy

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    share = float(re.search(r"set flow\(spare_share\)\s+(\S+)", text).group(1))
    tile = float(re.search(r"set flow\(spare_tile\)\s+(\S+)", text).group(1))
    body = re.search(r"set flow\(spare_set\)\s*\{([^}]*)\}", text).group(1).split()
    spare_set = {body[index]: int(body[index + 1]) for index in range(0, len(body), 2)}
    return share, tile, spare_set


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    units = float(units.group(1))
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1), re.M):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    listed = len(re.findall(r"^\s*- ", section.group(1), re.M))
    if listed != len(components):
        raise ValueError(f"{path}: {listed - len(components)} components without a placement")
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings with the spare set")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share-tolerance", type=float, default=0.5, help="percentage points around the share")
    parser.add_argument("--row-fill", type=float, default=0.9, help="share of rows that makes a square count")
    parser.add_argument("--step", type=float, default=1.0, help="step of the squares in um")
    args = parser.parse_args()
    verdict = f"spares {args.level}"

    try:
        share, tile, spare_set = read_settings(args.settings)
        sizes = read_sizes(args.lef)
        rows, components = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"{verdict}: FAIL, cannot read the inputs: {error}")
        return 1
    row_height = 0.27
    failed = False

    # Area share
    logic_area = 0.0
    spare_area = 0.0
    spares = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"{verdict}: FAIL, no LEF size of {master}")
            return 1
        if PHYSICAL_ONLY.match(master) or master == "agg_bank" or master.startswith("fake"):
            continue
        width, height = sizes[master]
        logic_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
            spares.append((master, x, y, x + width, y + height))
    if not spares or not rows:
        print(f"{verdict}: FAIL, {len(spares)} spare cells and {len(rows)} rows")
        return 1
    percent = 100.0 * spare_area / logic_area
    low = 100.0 * share - args.share_tolerance
    high = 100.0 * share + args.share_tolerance
    state = "pass" if low <= percent <= high else "FAIL"
    failed |= state == "FAIL"
    print(f"{verdict}: area {state}, {spare_area:.1f} of {logic_area:.1f} um2 ({percent:.2f}%), "
          f"{low:.1f} to {high:.1f}% allowed")

    # Coverage: every square of the tile size that is mostly rows holds a full set
    masters = sorted(spare_set)
    kind = numpy.array([masters.index(master) if master in spare_set else -1 for master, *box in spares])
    boxes = numpy.array([box for master, *box in spares])
    need = numpy.array([spare_set[master] for master in masters])
    row_boxes = numpy.array([(x0, y, x1, y + row_height) for x0, y, x1 in rows])
    x_low, y_low = row_boxes[:, 0].min(), row_boxes[:, 1].min()
    x_high, y_high = row_boxes[:, 2].max(), row_boxes[:, 3].max()
    squares = 0
    empty = []
    for square_y in numpy.arange(y_low, y_high - tile + 1e-6, args.step):
        in_band = (row_boxes[:, 1] >= square_y - 1e-6) & (row_boxes[:, 3] <= square_y + tile + 1e-6)
        band = row_boxes[in_band]
        if band.size == 0:
            continue
        cells_in_band = (boxes[:, 1] >= square_y - 1e-6) & (boxes[:, 3] <= square_y + tile + 1e-6)
        for square_x in numpy.arange(x_low, x_high - tile + 1e-6, args.step):
            covered = numpy.clip(numpy.minimum(band[:, 2], square_x + tile) - numpy.maximum(band[:, 0], square_x),
                                 0, None).sum() * row_height
            if covered < args.row_fill * tile * tile:
                continue
            squares += 1
            inside = cells_in_band & (boxes[:, 0] >= square_x - 1e-6) & (boxes[:, 2] <= square_x + tile + 1e-6)
            counts = numpy.bincount(kind[inside & (kind >= 0)], minlength=len(masters))
            if (counts < need).any():
                short = ", ".join(f"{count} of {needed} {master}" for master, count, needed
                                  in zip(masters, counts, need) if count < needed)
                empty.append(f"square at ({square_x:.1f}, {square_y:.1f}) um has {short}")
    if squares == 0:
        print(f"{verdict}: FAIL, no {tile:.0f} um square of rows found")
        return 1
    state = "pass" if not empty else "FAIL"
    failed |= bool(empty)
    print(f"{verdict}: coverage {state}, {squares - len(empty)} of {squares} squares of {tile:.0f} um "
          f"(at least {100 * args.row_fill:.0f}% rows, {args.step} um steps) hold a full set")
    for line in empty[:5]:
        print(f"{verdict}: {line}")

    print(f"{verdict}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
