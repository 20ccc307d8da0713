"""Write the design description of a speed grade from the 1.0 GHz grade's.

The grade keeps every file, bench run and setting of the source description and
changes only clk_core's period and target. Usage:

    python3 designs/grade.py --period-ns 0.909 SOURCE.json TARGET.json
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit(f"{args.source}: expected one clk_core clock, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
