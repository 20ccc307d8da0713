#!/usr/bin/env python3
"""Spare cells of a placed or routed level, from its DEF."""

import argparse
import re
import sys

import numpy

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
LEAF_DRIVER = re.compile(r"^(BUF|INV)")
TREE_CELL = re.compile(r"^(BUF|INV|ICG)")
SCAN_BUFFER = re.compile(r"^(BUF|HB|INV)")
ROW_HEIGHT = 0.27
TIE_CELL = "TIELOx1_ASAP7_75t_R"

# Coverage square of the specification. It is fixed here rather than taken
# from the flow, whose insertion grid must be finer than this by the spread of
# a set once legalized.
SQUARE = 30.0

# Spare area in percent of the cell area: about 3%, held to 2.5 to 3.5%
SHARE_LOW = 2.5
SHARE_HIGH = 3.5


def read_spare_set(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"set flow\(spare_set\)\s*\{([^}]*)\}", text).group(1).split()
    return {body[index]: int(body[index + 1]) for index in range(0, len(body), 2)}


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"^\s*PIN\s+(\S+)\s*$[^;]*?DIRECTION\s+OUTPUT\s*;", body, re.M))
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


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
        components.append((unescape(name), master, int(x) / units, int(y) / units, orient))
    listed = len(re.findall(r"^\s*- ", section.group(1), re.M))
    if listed != len(components):
        raise ValueError(f"{path}: {listed - len(components)} components without a placement")

    ports = {}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if pins:
        for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+[^;]*?\+ DIRECTION (\w+)", pins.group(1), re.M):
            ports[unescape(name)] = direction

    # Connections of every net, taken from the part of each statement ahead of
    # its first option, so that wiring coordinates are left out
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no nets")
    for statement in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        head = re.split(r"\s\+ |;", statement, maxsplit=1)[0]
        name, _, rest = head.partition(" ")
        nets[unescape(name)] = [(unescape(owner), unescape(pin))
                                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    return rows, components, ports, nets


class Netlist:
    """Drivers and loads of the DEF's nets, with ports as owner PIN."""

    def __init__(self, components, ports, nets, outputs):
        self.masters = {name: master for name, master, *place in components}
        self.ports = ports
        self.nets = nets
        self.outputs = outputs
        self.net_of = {}
        self.pins = {}
        for net, terms in nets.items():
            for term in terms:
                self.net_of[term] = net
                self.pins.setdefault(term[0], []).append((term[1], net))

    def is_driver(self, term):
        owner, pin = term
        if owner == "PIN":
            return self.ports.get(pin) == "INPUT"
        return pin in self.outputs.get(self.masters.get(owner), ())

    def driver(self, net):
        found = [term for term in self.nets.get(net, []) if self.is_driver(term)]
        return found[0] if len(found) == 1 else None

    def loads(self, net):
        return [term for term in self.nets.get(net, []) if not self.is_driver(term)]

    def master(self, owner):
        return self.masters.get(owner, "")

    def ties_off(self, net):
        term = self.driver(net) if net else None
        return term is not None and term[0] != "PIN" and self.master(term[0]).startswith("TIE")

    def used(self, cell):
        """A spare flop is used once its D leaves the tie net, a gate once an
        input leaves it or its output drives a load."""
        if FLOP.match(self.master(cell)):
            return not self.ties_off(self.net_of.get((cell, "D")))
        for pin, net in self.pins.get(cell, []):
            if self.is_driver((cell, pin)):
                if self.loads(net):
                    return True
            elif not self.ties_off(net):
                return True
        return False

    def source(self, net, through):
        """Driver of a net behind any cells whose masters match through."""
        for _ in range(64):
            term = self.driver(net)
            if term is None or term[0] == "PIN" or not through.match(self.master(term[0])):
                return term
            net = self.net_of.get((term[0], "A"))
        return None

    def sinks(self, net, through):
        """Loads of a net ahead of any cells whose masters match through."""
        found = []
        pending = [net]
        while pending and len(found) < 10000:
            for term in self.loads(pending.pop()):
                if term[0] != "PIN" and through.match(self.master(term[0])):
                    output = self.net_of.get((term[0], "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append(term)
        return found


def describe(term):
    if term is None:
        return "nothing"
    owner, pin = term
    return f"port {pin}" if owner == "PIN" else f"{owner}/{pin}"


def report(verdict, name, good, total, faults, summary):
    """Verdict line of one criterion and the first faults of each kind."""
    state = "pass" if not faults else "FAIL"
    print(f"{verdict}: {name} {state}, {good} of {total} {summary}")
    shown = {}
    for kind, line in faults:
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 3:
            print(f"{verdict}: {line}")
    return not faults


def check_clocks(netlist, spare_flops, verdict):
    """Every spare flop hangs on a leaf of the tree that also clocks design flops."""
    faults = []
    leaves = set()
    for flop in spare_flops:
        net = netlist.net_of.get((flop, "CLK"))
        driver = netlist.driver(net) if net else None
        if driver is None or driver[0] == "PIN" or not LEAF_DRIVER.match(netlist.master(driver[0])):
            faults.append(("driver", f"{flop} is clocked by {describe(driver)}, not by a tree buffer"))
            continue
        root = driver
        for _ in range(64):
            if root is None or root[0] == "PIN" or not TREE_CELL.match(netlist.master(root[0])):
                break
            pin = "CLK" if netlist.master(root[0]).startswith("ICG") else "A"
            root = netlist.driver(netlist.net_of.get((root[0], pin)))
        if root is None or root[0] != "PIN":
            faults.append(("root", f"{flop} hangs on {net}, which leads back to {describe(root)}, not a clock port"))
            continue
        design = [owner for owner, pin in netlist.loads(net)
                  if pin == "CLK" and owner != "PIN" and not owner.startswith("spare_")
                  and FLOP.match(netlist.master(owner))]
        if not design:
            faults.append(("private", f"{flop} hangs on {net}, a branch of {root[1]} without design flops"))
            continue
        leaves.add(net)
    return report(verdict, "clock", len(spare_flops) - len(faults), len(spare_flops), faults,
                  f"spare flops on {len(leaves)} tree leaves shared with design flops")


def walk_chains(netlist):
    """Flops of every chain from its scan input to its scan output, and the breaks."""
    members = {}
    breaks = []
    for port in sorted(netlist.ports):
        if not port.startswith("scan_in[") or netlist.ports[port] != "INPUT":
            continue
        chain = port[len("scan_in"):]
        net = netlist.net_of.get(("PIN", port))
        flops = []
        seen = set()
        while True:
            hops = [term for term in netlist.sinks(net, SCAN_BUFFER) if term[1] == "SI"
                    or term[1].startswith("scan_in[") or (term[0] == "PIN" and term[1].startswith("scan_out["))]
            if len(hops) != 1:
                last = flops[-1] if flops else port
                breaks.append(f"chain {chain} ends after {last} with {len(hops)} scan loads")
                break
            owner, pin = hops[0]
            if owner == "PIN":
                members.update((flop, chain) for flop in flops)
                break
            if owner not in netlist.masters:
                breaks.append(f"chain {chain} reaches {owner}, which is not placed")
                break
            if owner in seen:
                breaks.append(f"chain {chain} loops at {owner}")
                break
            seen.add(owner)
            if pin == "SI":
                flops.append(owner)
                net = netlist.net_of.get((owner, "QN"))
            else:
                net = netlist.net_of.get((owner, pin.replace("scan_in", "scan_out")))
    return members, breaks


def check_chains(netlist, spare_flops, verdict):
    """Every spare flop lies on a whole chain, found by following SI and QN."""
    members, breaks = walk_chains(netlist)
    faults = [("break", line) for line in breaks]
    missing = 0
    for flop in spare_flops:
        if flop in members:
            continue
        missing += 1
        before = netlist.source(netlist.net_of.get((flop, "SI")), SCAN_BUFFER)
        after = [term for term in netlist.sinks(netlist.net_of.get((flop, "QN")), SCAN_BUFFER)
                 if term[1] == "SI" or term[0] == "PIN"]
        if before is None or not (before[1] == "QN" or (before[0] == "PIN" and before[1].startswith("scan_in["))):
            faults.append(("input", f"{flop} takes SI from {describe(before)}, not from a flop or a scan input"))
        elif len(after) != 1:
            faults.append(("output", f"{flop} feeds {len(after)} scan inputs or outputs from QN"))
        else:
            faults.append(("broken", f"{flop} is on a chain that does not reach both scan ports"))
    chains = sorted({members[flop] for flop in spare_flops if flop in members})
    return report(verdict, "chain", len(spare_flops) - missing, len(spare_flops), faults,
                  f"spare flops on {len(chains)} whole chains from scan input to scan output")


def packed_width(spare_set, sizes):
    """Width of a set with its tie cell packed into three rows as the flow
    packs it: widest cells first, each into the line that is shortest so far."""
    widths = [sizes[TIE_CELL][0]]
    for master, count in spare_set.items():
        widths += [sizes[master][0]] * count
    lines = [0.0, 0.0, 0.0]
    for width in sorted(widths, reverse=True):
        lines[lines.index(min(lines))] += width
    return max(lines)


def row_levels(rows):
    """Row spans of every row level, merged, as {y: [(x0, x1), ...]}."""
    levels = {}
    for x0, y, x1 in rows:
        levels.setdefault(round(y, 3), []).append((x0, x1))
    for y, spans in levels.items():
        merged = []
        for x0, x1 in sorted(spans):
            if merged and x0 <= merged[-1][1] + 1e-6:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        levels[y] = merged
    return levels


def set_bands(levels):
    """Spans shared by three abutting row levels, where a packed set can stand,
    as rows of (y0, y1, x0, x1)."""
    ys = sorted(levels)
    bands = []
    for low, middle, high in zip(ys, ys[1:], ys[2:]):
        if abs(middle - low - ROW_HEIGHT) > 1e-3 or abs(high - middle - ROW_HEIGHT) > 1e-3:
            continue
        spans = levels[low]
        for level in (middle, high):
            spans = [(max(a0, b0), min(a1, b1)) for a0, a1 in spans for b0, b1 in levels[level]
                     if min(a1, b1) > max(a0, b0)]
        bands += [(low, high + ROW_HEIGHT, x0, x1) for x0, x1 in spans]
    return numpy.array(bands).reshape(-1, 4)


def survey_squares(rows, spares, spare_set, set_width, step):
    """Squares whose rows can hold a packed set, and those of them without a
    full set, whichever sets its cells come from."""
    masters = sorted(spare_set)
    kind = numpy.array([masters.index(master) if master in spare_set else -1 for master, *rest in spares])
    boxes = numpy.array([box for master, *box, name in spares])
    need = numpy.array([spare_set[master] for master in masters])
    row_boxes = numpy.array([(x0, y, x1, y + ROW_HEIGHT) for x0, y, x1 in rows])
    bands = set_bands(row_levels(rows))
    set_area = 3 * ROW_HEIGHT * set_width
    x_low, y_low = row_boxes[:, 0].min(), row_boxes[:, 1].min()
    x_high, y_high = row_boxes[:, 2].max(), row_boxes[:, 3].max()
    square_xs = numpy.arange(x_low, x_high - SQUARE + 1e-6, step)
    judged = 0
    thin = 0
    narrow = 0
    partial = 0
    empty = []
    for square_y in numpy.arange(y_low, y_high - SQUARE + 1e-6, step):
        in_band = (row_boxes[:, 1] >= square_y - 1e-6) & (row_boxes[:, 3] <= square_y + SQUARE + 1e-6)
        band = row_boxes[in_band]
        covered = numpy.clip(numpy.minimum(band[:, 2, None], square_xs + SQUARE)
                             - numpy.maximum(band[:, 0, None], square_xs), 0, None).sum(axis=0) * ROW_HEIGHT
        fits = numpy.zeros(len(square_xs), dtype=bool)
        inside_bands = bands[(bands[:, 0] >= square_y - 1e-6) & (bands[:, 1] <= square_y + SQUARE + 1e-6)]
        if len(inside_bands):
            room = (numpy.minimum(inside_bands[:, 3, None], square_xs + SQUARE)
                    - numpy.maximum(inside_bands[:, 2, None], square_xs))
            fits = (room >= set_width - 1e-6).any(axis=0)
        thin += int((covered < set_area - 1e-6).sum())
        narrow += int(((covered >= set_area - 1e-6) & ~fits).sum())
        cells_in_band = (boxes[:, 1] >= square_y - 1e-6) & (boxes[:, 3] <= square_y + SQUARE + 1e-6)
        for square_x, share in zip(square_xs[fits], covered[fits] / (SQUARE * SQUARE)):
            judged += 1
            if share < 0.9:
                partial += 1
            inside = cells_in_band & (boxes[:, 0] >= square_x - 1e-6) & (boxes[:, 2] <= square_x + SQUARE + 1e-6)
            counts = numpy.bincount(kind[inside & (kind >= 0)], minlength=len(masters))
            if (counts < need).any():
                short = {master for master, count, needed in zip(masters, counts, need) if count < needed}
                empty.append((square_x, square_y, share, short))
    return judged, thin, narrow, partial, empty


def check_coverage(rows, spares, spare_set, set_width, step, verdict):
    """Every square whose rows can hold a packed set holds a full set, however
    small a share of the square its rows are."""
    judged, thin, narrow, partial, empty = survey_squares(rows, spares, spare_set, set_width, step)
    set_area = 3 * ROW_HEIGHT * set_width
    if judged == 0:
        print(f"{verdict}: coverage FAIL, no {SQUARE:.0f} um square has rows for a packed set")
        return False
    state = "pass" if not empty else "FAIL"
    print(f"{verdict}: coverage {state}, {judged - len(empty)} of {judged} judged squares of {SQUARE:.0f} um "
          f"({step} um steps) hold a full set; judged are the squares with three abutting rows of "
          f"{set_width:.2f} um for a packed set, {partial} of them under 90% rows")
    print(f"{verdict}: coverage skipped {thin + narrow} squares: {thin} with less than the {set_area:.2f} um2 "
          f"of rows that a packed set needs, {narrow} with more but no three abutting rows of {set_width:.2f} um")
    for line in describe_regions(empty, step):
        print(f"{verdict}: {line}")
    return not empty


def describe_regions(empty, step):
    """Squares without a full set, joined into regions of neighbouring squares."""
    index = {(round(x / step), round(y / step)): number for number, (x, y, *rest) in enumerate(empty)}
    region = list(range(len(empty)))

    def root(number):
        while region[number] != number:
            region[number] = region[region[number]]
            number = region[number]
        return number

    for (column, row), number in index.items():
        for neighbour in ((column + 1, row), (column, row + 1)):
            if neighbour in index:
                region[root(index[neighbour])] = root(number)
    groups = {}
    for number, square in enumerate(empty):
        groups.setdefault(root(number), []).append(square)
    lines = []
    for squares in groups.values():
        xs = [x for x, *rest in squares]
        ys = [y for x, y, *rest in squares]
        shares = [100 * share for x, y, share, short in squares]
        short = sorted(set().union(*(short for *rest, short in squares)))
        lines.append(f"{len(squares)} squares at x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um "
                     f"({min(shares):.0f} to {max(shares):.0f}% rows) lack {', '.join(short)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings with the spare set")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--step", type=float, default=1.0, help="step of the squares in um")
    args = parser.parse_args()
    verdict = f"spares {args.level}"

    try:
        spare_set = read_spare_set(args.settings)
        sizes, outputs = read_lef(args.lef)
        rows, components, ports, nets = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"{verdict}: FAIL, cannot read the inputs: {error}")
        return 1

    # Area share
    logic_area = 0.0
    spare_area = 0.0
    spares = []
    spare_flops = []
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
            spares.append((master, x, y, x + width, y + height, name))
            if FLOP.match(master):
                spare_flops.append(name)
    if not spares or not rows or not spare_flops:
        print(f"{verdict}: FAIL, {len(spares)} spare cells, {len(spare_flops)} spare flops and {len(rows)} rows")
        return 1
    percent = 100.0 * spare_area / logic_area
    area_ok = SHARE_LOW <= percent <= SHARE_HIGH
    print(f"{verdict}: area {'pass' if area_ok else 'FAIL'}, {spare_area:.1f} of {logic_area:.1f} um2 "
          f"({percent:.2f}%), {SHARE_LOW} to {SHARE_HIGH}% allowed")

    unsized = [master for master in [TIE_CELL, *spare_set] if master not in sizes]
    if unsized:
        print(f"{verdict}: FAIL, no LEF size of the set's {', '.join(unsized)}")
        return 1
    set_width = packed_width(spare_set, sizes)
    coverage_ok = check_coverage(rows, spares, spare_set, set_width, args.step, verdict)
    netlist = Netlist(components, ports, nets, outputs)

    # Spares used by an ECO, reported
    # Area and coverage count every spare cell, used or free. A metal-only ECO,
    # as revision B is, adds, removes and moves no cell, so on its layout they
    # still judge that every set of revision A stands where it stood, and a set
    # that went missing fails them as it would before the ECO. Which spares the
    # ECO took and how much of the level its free spares still cover is
    # reported, not judged, since spending spares is what they are for. The
    # clock and chain rules hold for used spare flops too.
    members = [spare for spare in spares if spare[0] in spare_set]
    used = [spare for spare in members if netlist.used(spare[-1])]
    free = [spare for spare in members if not netlist.used(spare[-1])]
    judged, thin, narrow, partial, empty = survey_squares(rows, free, spare_set, set_width, args.step)
    print(f"{verdict}: use reported, {len(used)} of {len(members)} spare cells used "
          f"({sum(1 for spare in used if FLOP.match(spare[0]))} flops); free spares make a full set in "
          f"{judged - len(empty)} of {judged} judged squares")
    clock_ok = check_clocks(netlist, spare_flops, verdict)
    chain_ok = check_chains(netlist, spare_flops, verdict)

    passed = area_ok and coverage_ok and clock_ok and chain_ok
    print(f"{verdict}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
