#!/usr/bin/env python3
"""Power and area of a routed level by group, and its hold buffers by cause."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import Netlist, read_def, read_lef  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
TREE_CELL = re.compile(r"^(BUF|INV|ICG)")
CLOCK_PIN = re.compile(r"^(CLK|[rw]?clk|clk_\w+)$")
VOLTAGES = (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SECTIONS = ("Power by group", "Leakage by threshold voltage", "Hold buffers by cause", "Cells and clock tree")

# The groups must add up to sign-off's total within this much
TOTAL_TOLERANCE_MW = 0.001


class InputError(Exception):
    pass


def is_hold(name):
    return name.startswith("hold")


def voltage(master):
    for label, suffix in VOLTAGES:
        if master.endswith(suffix):
            return label
    return None


def read_instances(path):
    """Power of every instance in mW as (cell, internal, switching, leakage, total)."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the instance table: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        table = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields for {len(header)} columns")
                name, cell, *watts = (fields[position] for position in index)
                values = [1e3 * float(value) for value in watts]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a power that is not a number")
            except ValueError as error:
                raise InputError(f"{path} line {number} not parsed ({error}): {line.strip()[:80]}")
            if name in table:
                raise InputError(f"{path} line {number} repeats instance {name}")
            table[name] = (cell, *values)
    if not table:
        raise InputError(f"{path} lists no instances")
    return table


def read_figure(path, key):
    try:
        with open(path) as handle:
            value = json.load(handle)["figures"][key]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"no figure {key} in {path} ({error!r})")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise InputError(f"figure {key} in {path} is not a number")
    return float(value)


def read_macro_estimates(path):
    """SRAM power in mW that sign-off adds to the Liberty's, by master, from a
    sign-off configuration or the files that it includes (paths from the
    project's root)."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    estimates = config.get("power", {}).get("macro_mw")
    if estimates is None:
        included = config.get("include", [])
        found = []
        for name in [included] if isinstance(included, str) else included:
            try:
                found.append(read_macro_estimates(name))
            except InputError as error:
                if "has no power.macro_mw" not in str(error):
                    raise
        if len(found) > 1:
            raise InputError(f"{path} includes power.macro_mw more than once")
        if found:
            return found[0]
    if not isinstance(estimates, dict):
        raise InputError(f"{path} has no power.macro_mw")
    return {master: float(value) for master, value in estimates.items()}


class Group:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power, cells=1):
        self.cells += cells
        self.area += area
        self.power = [total + value for total, value in zip(self.power, power)]

    def merge(self, other):
        self.add(other.area, other.power, other.cells)


def clock_network(netlist):
    """Cells that carry a clock to the clock pins of flops, gates and macros:
    buffers, inverters and gates traced back from every clock pin."""
    found = set()
    pending = [net for (owner, pin), net in netlist.net_of.items() if owner != "PIN" and CLOCK_PIN.match(pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        term = netlist.driver(net)
        if term is None or term[0] == "PIN" or not TREE_CELL.match(netlist.master(term[0])):
            continue
        found.add(term[0])
        pin = "CLK" if CLOCK_GATE.match(netlist.master(term[0])) else "A"
        if (term[0], pin) in netlist.net_of:
            pending.append(netlist.net_of[(term[0], pin)])
    return found


def sram_leaves(netlist, tree, macros):
    """Tree buffers that drive the clock pin of an SRAM."""
    leaves = set()
    for cell in tree:
        net = netlist.net_of.get((cell, "Y"))
        if net and any(owner in macros and CLOCK_PIN.match(pin) for owner, pin in netlist.loads(net)):
            leaves.add(cell)
    return leaves


def hold_causes(netlist, holds, banks):
    """Cause of every hold buffer, from the pins at both ends of its chain.

    A chain that ends at a scan input is scan shift wherever it starts. The
    start is found behind the chain's driver through buffers and inverters."""
    causes = {}
    for cell in holds:
        ends = []
        pending = [netlist.net_of.get((cell, "Y"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in netlist.loads(net):
                if owner in holds:
                    pending.append(netlist.net_of.get((owner, "Y")))
                else:
                    ends.append((owner, pin))
        start = netlist.driver(netlist.net_of.get((cell, "A")))
        for _ in range(len(holds)):
            if start is None or start[0] not in holds:
                break
            start = netlist.driver(netlist.net_of.get((start[0], "A")))
        if start is not None and start[0] != "PIN" and BUFFER.match(netlist.master(start[0])):
            start = netlist.source(netlist.net_of.get((start[0], "A")), BUFFER)
        if not ends or start is None:
            raise InputError(f"hold buffer {cell} has no {'load' if not ends else 'driver'} to trace to")
        if any(pin == "SI" and SEQUENTIAL.match(netlist.master(owner)) for owner, pin in ends):
            causes[cell] = "scan shift"
        elif start[0] in banks:
            causes[cell] = "bank outputs into the top"
        elif start[0] == "PIN":
            causes[cell] = "input ports"
        else:
            causes[cell] = "other"
    return causes


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = []
    for row in [header, None, *rows]:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [str(value).ljust(width) if column == 0 or column == len(header) - 1 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def power_row(label, group, source):
    internal, switching, leakage, total = group.power
    return [label, group.cells, f"{group.area:.1f}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
            f"{total:.3f}", source]


def build_report(args):
    verdict = f"power {args.level}"
    sizes, outputs = read_lef(args.lef)
    rows, components, ports, nets = read_def(args.def_file)
    instances = read_instances(args.instances)
    total_mw = read_figure(args.figures, "power_mw")
    estimates = read_macro_estimates(args.config)
    tsv = os.path.basename(args.instances)
    defname = os.path.basename(args.def_file)

    # Layout against the power table
    masters = {name: master for name, master, *place in components}
    lacking = sorted(name for name, master in masters.items() if name not in instances and not FILL.match(master))
    extra = sorted(name for name, (cell, *power) in instances.items() if name not in masters and not FILL.match(cell))
    changed = sorted(name for name, master in masters.items() if name in instances and instances[name][0] != master)
    faults = []
    for names, text in ((lacking, "in the layout but not in the power table"),
                        (extra, "in the power table but not in the layout"),
                        (changed, "of another cell in the power table than in the layout")):
        if names:
            faults.append(f"{len(names)} instances {text}, first {', '.join(names[:3])}")
    unsized = sorted({master for master in masters.values() if master not in sizes})
    if unsized:
        faults.append(f"no LEF size of {', '.join(unsized[:3])}")
    if faults:
        raise InputError("; ".join(faults))

    # Groups
    netlist = Netlist(components, ports, nets, outputs)
    macros = {name for name, master in masters.items() if master in estimates}
    banks = {name for name, master in masters.items() if master == "agg_bank"}
    blocks = {name for name, master in masters.items() if master.startswith("fake") or master == "agg_bank"}
    unexpected = sorted(blocks - macros - banks)
    if unexpected:
        raise InputError(f"{unexpected[0]} is a {masters[unexpected[0]]}, which power.macro_mw of {args.config} lacks")
    tree = clock_network(netlist)
    leaves = sram_leaves(netlist, tree, macros)
    holds = {name for name, master in masters.items() if is_hold(name) and not FILL.match(master)}
    groups = {label: Group() for label in ("tree buffers and inverters", "clock gates", "SRAM leaf buffers",
                                           "sequential", "combinational", "hold buffers", "SRAMs", "banks", "taps",
                                           "fill")}
    voltages = {label: Group() for label, suffix in VOLTAGES}
    for name, master in masters.items():
        width, height = sizes[master]
        power = instances[name][1:]
        if FILL.match(master):
            label = "fill"
        elif TAP.match(master):
            label = "taps"
        elif name in banks:
            label = "banks"
        elif name in macros:
            label = "SRAMs"
        elif name in holds:
            label = "hold buffers"
        elif name in leaves:
            label = "SRAM leaf buffers"
        elif name in tree:
            label = "clock gates" if CLOCK_GATE.match(master) else "tree buffers and inverters"
        elif SEQUENTIAL.match(master):
            label = "sequential"
        else:
            label = "combinational"
        groups[label].add(width * height, power)
        if label not in ("banks", "SRAMs", "fill", "taps"):
            if voltage(master) is None:
                raise InputError(f"{name} is a {master}, of no known threshold voltage")
            voltages[voltage(master)].add(width * height, power)
    clock = Group()
    for label in ("tree buffers and inverters", "clock gates", "SRAM leaf buffers"):
        clock.merge(groups[label])

    # SRAM estimates and banks, which the instance table leaves out
    sram_estimate = sum(estimates.get(masters[name], 0.0) for name in macros)
    if banks and not args.bank_figures:
        raise InputError("the level holds banks, and no bank figures were given")
    bank_mw = read_figure(args.bank_figures, "power_mw") if banks else 0.0
    table_mw = sum(power[3] for cell, *power in instances.values())
    sum_mw = table_mw + sram_estimate + len(banks) * bank_mw
    if abs(sum_mw - total_mw) > TOTAL_TOLERANCE_MW:
        raise InputError(f"the groups add up to {sum_mw:.3f} mW and sign-off's power_mw is {total_mw:.3f} mW")
    sram_mw = groups["SRAMs"].power[3] + sram_estimate
    logic_mw = total_mw - sram_mw - len(banks) * bank_mw

    lines = [f"Power and area of {args.level}", "=" * len(f"Power and area of {args.level}"), "",
             "Sources:",
             f"  {defname:<16} {args.def_file} (cells, nets, hold buffers)",
             f"  LEF              {', '.join(os.path.basename(path) for path in args.lef)} (cell area)",
             f"  {tsv:<16} {args.instances} (power at the workload, typical corner)",
             f"  report.json      {args.figures} (power_mw)",
             f"  {os.path.basename(args.config):<16} {args.config} (power.macro_mw, SRAM power added by sign-off)"]
    if banks:
        lines.append(f"  bank report      {args.bank_figures} (power_mw of one bank)")
    sections = {}

    # Power by group
    header = ["group", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "source"]
    body = [power_row("clock network", clock, tsv)]
    body += [power_row(f"  {label}", groups[label], tsv)
             for label in ("tree buffers and inverters", "clock gates", "SRAM leaf buffers")]
    body += [power_row(label, groups[label], tsv) for label in ("sequential", "combinational", "hold buffers")]
    body.append(power_row("SRAMs, Liberty", groups["SRAMs"], tsv))
    body.append(["SRAMs, added estimate", len(macros), "", "", "", "", f"{sram_estimate:.3f}",
                 f"{os.path.basename(args.config)} power.macro_mw"])
    body.append(["SRAMs", len(macros), f"{groups['SRAMs'].area:.1f}", "", "", "", f"{sram_mw:.3f}",
                 "the two lines above"])
    if banks:
        body.append(["banks", len(banks), f"{groups['banks'].area:.1f}", "", "", "",
                     f"{len(banks) * bank_mw:.3f}", f"{len(banks)} x {bank_mw:.3f}, bank report.json power_mw"])
    body.append(["taps and fill", groups["taps"].cells + groups["fill"].cells, "", "", "", "",
                 f"{groups['taps'].power[3] + groups['fill'].power[3]:.3f}", tsv])
    body.append(["total", "", "", "", "", "", f"{total_mw:.3f}", "report.json power_mw (the groups add up to it)"])
    less = "SRAMs and banks" if banks else "SRAMs"
    body.append([f"logic power, total less {less}", "", "", "", "", "", f"{logic_mw:.3f}",
                 "report.json power_mw less the SRAM and bank lines"])
    sections["Power by group"] = table(header, body)

    # Leakage by threshold voltage
    header = ["threshold voltage", "cells", "area um2", "leakage mW", "source"]
    body = [[label, voltages[label].cells, f"{voltages[label].area:.1f}", f"{voltages[label].power[2]:.3f}", tsv]
            for label, suffix in VOLTAGES]
    body.append(["SRAMs, Liberty", len(macros), f"{groups['SRAMs'].area:.1f}", f"{groups['SRAMs'].power[2]:.3f}", tsv])
    sections["Leakage by threshold voltage"] = ["Standard cells without taps and fill, hold buffers included."] + \
        [""] + table(header, body)

    # Hold buffers by cause
    causes = hold_causes(netlist, holds, banks)
    header = ["cause", "buffers", "area um2", "source"]
    labels = ["scan shift", "bank outputs into the top", "input ports", "other"] if banks else \
        ["scan shift", "input ports", "other"]
    body = []
    for label in labels:
        members = [cell for cell, cause in causes.items() if cause == label]
        area = sum(sizes[masters[cell]][0] * sizes[masters[cell]][1] for cell in members)
        body.append([label, len(members), f"{area:.1f}", defname])
    body.append(["total", len(holds), f"{groups['hold buffers'].area:.1f}", defname])
    sections["Hold buffers by cause"] = [
        "Each buffer's chain of hold buffers is traced forward to the pins it serves and back to its driver,",
        "then through buffers and inverters to the start. A chain into a scan input counts as scan shift.",
        ""] + table(header, body)

    # Cells and clock tree
    cells = Group()
    for label in ("tree buffers and inverters", "clock gates", "SRAM leaf buffers", "sequential", "combinational",
                  "hold buffers"):
        cells.merge(groups[label])
    slvt = voltages["SLVT"]
    header = ["figure", "cells", "area um2", "share of cells", "share of area", "source"]
    body = [["standard cells, taps and fill left out", cells.cells, f"{cells.area:.1f}", "", "", defname + ", LEF"],
            ["SLVT cells", slvt.cells, f"{slvt.area:.1f}", f"{100 * slvt.cells / cells.cells:.1f}%",
             f"{100 * slvt.area / cells.area:.1f}%", defname + ", LEF"],
            ["taps", groups["taps"].cells, f"{groups['taps'].area:.1f}", "", "", defname + ", LEF"]]
    section = table(header, body) + [""]
    tree_cells = {"buffers": Group(), "inverters": Group(), "gates": Group()}
    for name in tree:
        master = masters[name]
        kind = "gates" if CLOCK_GATE.match(master) else "inverters" if master.startswith("INV") else "buffers"
        width, height = sizes[master]
        tree_cells[kind].add(width * height, instances[name][1:])
    header = ["clock tree", "cells", "area um2", "total mW", "source"]
    body = [[kind, group.cells, f"{group.area:.1f}", f"{group.power[3]:.3f}", f"{defname}, {tsv}"]
            for kind, group in tree_cells.items()]
    body.append(["  of the buffers, SRAM leaves", groups["SRAM leaf buffers"].cells,
                 f"{groups['SRAM leaf buffers'].area:.1f}", f"{groups['SRAM leaf buffers'].power[3]:.3f}",
                 f"{defname}, {tsv}"])
    sections["Cells and clock tree"] = section + table(header, body)

    for title in SECTIONS:
        if not sections.get(title):
            raise InputError(f"section {title} is empty")
        lines += ["", title, "-" * len(title), "", *sections[title]]
    print(f"{verdict}: total {total_mw:.3f} mW, logic {logic_mw:.3f} mW, {len(holds)} hold buffers")
    return "\n".join(lines) + "\n"


def check_hold(args):
    """Hold buffers of a level against the limit in its flow settings."""
    verdict = f"hold buffers {args.level}"
    try:
        with open(args.settings) as handle:
            match = re.search(r"^set flow\(hold_buffer_limit\)\s+(\d+)\s*$", handle.read(), re.M)
        if not match:
            raise ValueError(f"no flow(hold_buffer_limit) in {args.settings}")
        limit = int(match.group(1))
        rows, components, ports, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"{verdict}: FAIL, cannot read the inputs: {error}")
        return 1
    count = sum(1 for name, master, *place in components if is_hold(name) and not FILL.match(master))
    state = "PASS" if count <= limit else "FAIL"
    print(f"{verdict}: {state}, {count} hold buffers in {args.def_file}, at most {limit}")
    return 0 if count <= limit else 1


def write_report(args):
    verdict = f"power {args.level}"
    try:
        text = build_report(args)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        with open(args.out) as handle:
            written = handle.read()
        missing = [title for title in SECTIONS if f"\n{title}\n" not in written]
        if missing:
            raise InputError(f"{args.out} lacks section {', '.join(missing)}")
    except (InputError, OSError, ValueError) as error:
        print(f"{verdict}: FAIL, {error}")
        return 1
    print(f"{verdict}: PASS, report in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="power and area by group, hold buffers by cause")
    report.add_argument("--level", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--lef", action="append", required=True)
    report.add_argument("--instances", required=True, help="sign-off's power of every instance")
    report.add_argument("--figures", required=True, help="sign-off's report of the level")
    report.add_argument("--bank-figures", help="sign-off's report of the bank, at the cluster")
    report.add_argument("--config", required=True, help="the level's sign-off configuration")
    report.add_argument("--out", required=True)
    hold = commands.add_parser("hold", help="hold buffers against the level's limit")
    hold.add_argument("--level", required=True)
    hold.add_argument("--def", dest="def_file", required=True)
    hold.add_argument("--settings", required=True, help="the level's flow settings")
    args = parser.parse_args()
    return write_report(args) if args.command == "report" else check_hold(args)


if __name__ == "__main__":
    sys.exit(main())
