#!/usr/bin/env python3
"""Clock latency of a level's timing model: the min and max clock tree path
arcs of each clock pin, read at one input slew."""

import argparse
import re
import sys


def table_at(text, template, slew):
    match = re.search(r'lu_table_template\(%s\)\s*\{[^}]*index_1\("([^"]+)"\)' % re.escape(template), text)
    if not match:
        raise ValueError(f"no index of template {template}")
    index = [float(value) for value in match.group(1).split(',')]
    if slew not in index:
        raise ValueError(f"template {template} has no point at {slew} ps: {index}")
    return index.index(slew)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slew', type=float, default=20.0)
    parser.add_argument('--pin', action='append', required=True)
    parser.add_argument('views', nargs='+')
    options = parser.parse_args()

    failed = False
    for view in options.views:
        text = open(view).read()
        for pin in options.pin:
            block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S)
            if not block:
                print(f"model latency: FAIL, {view} has no pin {pin}")
                failed = True
                continue
            found = {}
            for arc in re.finditer(r'timing_type : (min|max)_clock_tree_path;\s*'
                                   r'cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)', block.group(1)):
                kind, template, values = arc.groups()
                column = table_at(text, template, options.slew)
                found[kind] = float(values.split(',')[column])
            if set(found) != {'min', 'max'}:
                print(f"model latency: FAIL, {view} pin {pin} lacks a clock tree path arc")
                failed = True
                continue
            print(f"model latency {view.split('/')[-1]} {pin}: max {found['max']:.1f} ps, "
                  f"min {found['min']:.1f} ps at {options.slew:g} ps input slew, rising")
    print("model latency: FAIL" if failed else "model latency: PASS")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
