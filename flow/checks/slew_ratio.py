"""Ratio of each clock tree pin's slew at the slow corner to its slew at typical.

Reads two tables of the clock check (CLOCK_SLEW_TABLE: clock, pin, slew in ps,
sink flag) and prints the least, median and largest ratio over the tree pins
and over the sinks, and the typical slew of a pin at a given slow-corner
limit. A pin missing from either table, or an unreadable line, fails.
"""

import argparse
import statistics
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"slew ratio: FAIL, {path}:{number} is not 'clock pin slew sink'")
            clock, pin, slew, sink = fields
            table[(clock, pin)] = (float(slew), sink == "1")
    if not table:
        raise SystemExit(f"slew ratio: FAIL, {path} holds no pin")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("--limit", type=float, required=True, help="the constraints' clock slew limit in ps")
    args = parser.parse_args()
    slow = read(args.slow)
    typical = read(args.typical)
    missing = set(slow) ^ set(typical)
    if missing:
        print(f"slew ratio: FAIL, {len(missing)} pins in one table only, such as {sorted(missing)[0]}")
        sys.exit(1)
    for kind in ("tree", "sinks"):
        ratios = [slow[key][0] / typical[key][0] for key in slow
                  if typical[key][0] > 0 and (kind == "tree" or slow[key][1])]
        least = min(ratios)
        print(f"slew ratio {kind}: {len(ratios)} pins, least {least:.3f}, median {statistics.median(ratios):.3f}, "
              f"largest {max(ratios):.3f}; at {args.limit:.1f} ps slow, at most {args.limit / least:.1f} ps typical")
    worst_typical = max(slew for slew, _ in typical.values())
    print(f"slew ratio: worst typical tree pin {worst_typical:.1f} ps")


if __name__ == "__main__":
    main()
