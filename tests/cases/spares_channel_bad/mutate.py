# Empties one 30 um square of the cluster's east row channel, east of the egress
# SRAM column, of spare sets, and writes the DEF to stdout

import argparse
import re
import sys

SQUARE = 30.0
NAME = "spares channel bad case"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--settings", required=True, help="the cluster's flow settings with the egress master")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--east-of", type=float, help="channel edge in um, in place of the SRAM column's")
args = parser.parse_args()

with open(args.settings) as handle:
    egress_master = re.search(r"set flow\(egress_master\)\s+(\S+)", handle.read())[1]
sizes = {}
for path in args.lef:
    with open(path) as handle:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
if egress_master not in sizes:
    sys.exit(f"{NAME}: no LEF size of {egress_master}")

with open(args.def_file) as handle:
    lines = handle.readlines()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100]))[1])
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
srams = []
sets = {}
for line in lines:
    match = placed.match(line)
    if not match:
        continue
    name, master, x, y = match[1], match[2], int(match[3]) / units, int(match[4]) / units
    if master == egress_master:
        width, height = sizes[master]
        srams.append((x, y, x + width, y + height))
    spare = re.match(r"spare_(\d+)_", name)
    if spare:
        sets.setdefault(spare[1], []).append((x, y))

# Channel edge: the east side of the SRAM column
if args.east_of is not None:
    edge = args.east_of
elif not srams:
    sys.exit(f"{NAME}: the mutation changed nothing, no {egress_master} in {args.def_file}")
elif max(box[0] for box in srams) >= min(box[2] for box in srams):
    sys.exit(f"{NAME}: the mutation changed nothing, the {len(srams)} {egress_master} stand in no column")
else:
    edge = max(box[2] for box in srams)

channel = {index: cells for index, cells in sets.items() if min(x for x, y in cells) >= edge}
if not channel:
    sys.exit(f"{NAME}: the mutation changed nothing, no spare set east of x = {edge:.2f} um")

# The square is centred on the channel set nearest the middle of the channel's sets
centres = {index: (sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells))
           for index, cells in channel.items()}
middle = (min(y for x, y in centres.values()) + max(y for x, y in centres.values())) / 2
chosen = min(centres, key=lambda index: abs(centres[index][1] - middle))
centre_x, centre_y = centres[chosen]
x0, y0 = centre_x - SQUARE / 2, centre_y - SQUARE / 2
removed = sorted((index for index, cells in sets.items()
                  if any(x0 <= x <= x0 + SQUARE and y0 <= y <= y0 + SQUARE for x, y in cells)), key=int)

dropped = 0
removed_names = re.compile(r"^\s*- spare_(?:%s)_\S* " % "|".join(removed))
output = []
for line in lines:
    if removed_names.match(line) and placed.match(line):
        dropped += 1
        continue
    output.append(line)
count = re.compile(r"^COMPONENTS (\d+) ;")
output = [count.sub(lambda match: f"COMPONENTS {int(match[1]) - dropped} ;", line) for line in output]
sys.stdout.writelines(output)
print(f"{NAME}: removed sets {', '.join(removed)} ({dropped} cells) from the square at x {x0:.1f} to "
      f"{x0 + SQUARE:.1f}, y {y0:.1f} to {y0 + SQUARE:.1f} um, east of x = {edge:.2f} um", file=sys.stderr)
