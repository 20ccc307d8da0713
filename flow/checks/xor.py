# XOR of the front-end layers, up to and including V0, of two GDS files of one level

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Drawing layers of the kit that lie above V0, or that are no mask. Every other
# drawing layer of the kit's file is compared, with the implants that the file
# lists after the metals.
BACK_END = re.compile(r"^[MV][1-9]$")
NO_MASK = {"BOUNDARY", "TEXT"}
TILE_UM = 100


def front_end_layers(layer_file):
    layers = {}
    for entry in ElementTree.parse(layer_file).iter("properties"):
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*$", entry.findtext("name") or "")
        if not match:
            continue
        number, datatype, name = int(match[1]), int(match[2]), match[3]
        if BACK_END.match(name) or name in NO_MASK:
            continue
        layers[(number, datatype)] = name
    return dict(sorted(layers.items()))


def read_top(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top}")
    return layout, cell


def flat_region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return None
    region = db.Region(cell.begin_shapes_rec(index))
    return region if not region.is_empty() else None


# The XOR runs in tiles, and its pieces are merged again across the tile edges
# before they are counted
def difference(region_a, region_b, dbu, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", region_a)
    processor.input("b", region_b)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, a ^ b)")
    processor.execute("xor")
    return result.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", help="cell to compare, by default the level")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("reference")
    parser.add_argument("revised")
    args = parser.parse_args()
    prefix = f"xor {args.level}"
    top = args.top or args.level

    try:
        layers = front_end_layers(args.layers)
    except (OSError, ElementTree.ParseError) as error:
        print(f"{prefix}: FAIL, cannot read {args.layers}: {error}")
        return 1
    if not layers:
        print(f"{prefix}: FAIL, no front-end drawing layer in {args.layers}")
        return 1

    sides = []
    for path in (args.reference, args.revised):
        try:
            sides.append(read_top(path, top))
        except Exception as error:
            print(f"{prefix}: FAIL, cannot read {path}: {error}")
            return 1
    (layout_a, cell_a), (layout_b, cell_b) = sides
    if layout_a.dbu != layout_b.dbu:
        print(f"{prefix}: FAIL, database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
        return 1
    area_unit = layout_a.dbu ** 2

    differing = missing = equal = 0
    for (number, datatype), name in layers.items():
        label = f"{prefix}: {number}/{datatype} {name}"
        region_a = flat_region(layout_a, cell_a, number, datatype)
        region_b = flat_region(layout_b, cell_b, number, datatype)
        if region_a is None and region_b is None:
            print(f"{label}: in neither file")
            continue
        if region_a is None or region_b is None:
            print(f"{label}: missing in {args.reference if region_a is None else args.revised}")
            missing += 1
            continue
        result = difference(region_a, region_b, layout_a.dbu, args.threads)
        count = result.count()
        print(f"{label}: {count} differences, {result.area() * area_unit:.4f} um2, "
              f"{region_a.count()} and {region_b.count()} shapes")
        if count:
            differing += 1
        else:
            equal += 1

    if differing or missing:
        print(f"{prefix}: FAIL, layers that differ: {differing}, missing in one file: {missing}")
        return 1
    if not equal:
        print(f"{prefix}: FAIL, no front-end layer in either file")
        return 1
    print(f"{prefix}: PASS, {equal} front-end layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
