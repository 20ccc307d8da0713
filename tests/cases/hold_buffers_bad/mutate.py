#!/usr/bin/env python3
"""A copy of a level's DEF with a set number of hold buffers over its limit."""

import argparse
import re
import sys

# Instance names after a component's dash or a net connection's parenthesis
NAME = re.compile(r"(^\s*- |\( )(\S+)(?= )", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--over", type=int, required=True, help="hold buffers over the limit")
    args = parser.parse_args()

    with open(args.settings) as handle:
        limit = int(re.search(r"^set flow\(hold_buffer_limit\)\s+(\d+)", handle.read(), re.M).group(1))
    with open(args.def_file) as handle:
        text = handle.read()
    head, components, tail = re.split(r"(?=^COMPONENTS )|(?<=^END COMPONENTS\n)", text, flags=re.M)
    cells = re.findall(r"^\s*- (\S+) (\S+)", components, re.M)
    holds = sorted(name for name, master in cells if name.startswith("hold"))
    others = sorted(name for name, master in cells if not name.startswith("hold") and re.match(r"(BUF|HB)", master))
    wanted = limit + args.over

    # Surplus hold buffers lose the prefix, and other buffers take it when
    # there are too few
    if len(holds) > wanted:
        renames = {name: "was_" + name for name in holds[wanted:]}
    else:
        if wanted - len(holds) > len(others):
            sys.exit(f"{args.def_file}: {len(holds) + len(others)} buffers in all, {wanted} wanted")
        renames = {name: "hold_" + name for name in others[:wanted - len(holds)]}
    taken = {name for name, master in cells}
    if any(name in taken for name in renames.values()):
        sys.exit(f"{args.def_file}: a new name is taken already")

    def rename(match):
        return match.group(1) + renames.get(match.group(2), match.group(2))

    sys.stdout.write(head + NAME.sub(rename, components) + NAME.sub(rename, tail))
    print(f"{len(holds)} hold buffers, {len(renames)} renamed, {wanted} left", file=sys.stderr)


if __name__ == "__main__":
    main()
