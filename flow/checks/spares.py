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
SET_NAME = re.compile(r"^spare_([^_]+)_")

# Coverage square of the specification. It is fixed here rather than taken
# from the flow, whose insertion grid must be finer than this by the spread of
# a set once legalized.
SQUARE = 30.0

# Spare area in percent of the cell area: about 3%, held to 2.5 to 3.5%
SHARE_LOW = 2.5
SHARE_HIGH = 3.5


def read_settings(path):
    """Spare set and narrowest row piece of the level's flow settings."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"set flow\(spare_set\)\s*\{([^}]*)\}", text).group(1).split()
    spare_set = {body[index]: int(body[index + 1]) for index in range(0, len(body), 2)}
    min_row_width = float(re.search(r"set flow\(min_row_width\)\s+([\d.]+)", text).group(1))
    return spare_set, min_row_width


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
        rows.append((int(x), int(y), int(count), int(step)))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1), re.M):
        components.append((unescape(name), master, int(x) / units, int(y) / units, orient))
    listed = len(re.findall(r"^\s*- ", section.group(1), re.M))
    if listed != len(components):
        raise ValueError(f"{path}: {listed - len(components)} components without a placement")
    rows = RowGrid(rows, units)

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


class RowGrid:
    """Rows as a grid of sites by row levels, True where a row stands."""

    def __init__(self, rows, units):
        if not rows:
            raise ValueError("no rows")
        steps = {step for x, y, count, step in rows}
        if len(steps) != 1:
            raise ValueError(f"rows of {len(steps)} site steps")
        step = steps.pop()
        height = round(ROW_HEIGHT * units)
        x_low = min(x for x, y, count, step in rows)
        y_low = min(y for x, y, count, step in rows)
        if any((x - x_low) % step or (y - y_low) % height for x, y, count, step in rows):
            raise ValueError(f"rows off the grid of {step / units} um sites and {ROW_HEIGHT} um rows")
        levels = max((y - y_low) // height for x, y, count, step in rows) + 1
        sites = max((x - x_low) // step + count for x, y, count, step in rows)
        self.filled = numpy.zeros((levels, sites), dtype=bool)
        for x, y, count, step in rows:
            first = (x - x_low) // step
            self.filled[(y - y_low) // height, first:first + count] = True
        self.pitch = step / units
        self.x_low = x_low / units
        self.y_low = y_low / units
        self.x_high = self.x_low + sites * self.pitch
        self.y_high = self.y_low + levels * ROW_HEIGHT


def prefix_sums(grid):
    sums = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
    sums[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
    return sums


def window_sums(sums, low_rows, high_rows, low_columns, high_columns):
    """Sums over [low, high) of rows by columns for every pair of a row range
    and a column range, as an array of rows by columns."""
    return (sums[high_rows[:, None], high_columns[None, :]] - sums[low_rows[:, None], high_columns[None, :]]
            - sums[high_rows[:, None], low_columns[None, :]] + sums[low_rows[:, None], low_columns[None, :]])


def square_origins(low, high, step):
    """Square edges from the low end in steps, and one flush with the high
    end, so that rows along the far edge are not left out."""
    origins = numpy.arange(low, high - SQUARE + 1e-6, step)
    if len(origins) and origins[-1] < high - SQUARE - 1e-6:
        origins = numpy.append(origins, high - SQUARE)
    return origins


def square_spans(edges, pitch, limit):
    """First and last grid index of what lies wholly within each square."""
    first = numpy.clip(numpy.ceil(edges / pitch - 1e-6).astype(int), 0, limit)
    last = numpy.clip(numpy.floor((edges + SQUARE) / pitch + 1e-6).astype(int), 0, limit)
    return first, numpy.maximum(first, last)


def within(origins, low, high):
    """Range of the squares by their origins that hold [low, high] whole."""
    first = numpy.searchsorted(origins, high - SQUARE - 1e-6, side="left")
    last = numpy.searchsorted(origins, low + 1e-6, side="right")
    return first, max(first, last)


def runs_within(marks, length, first, last):
    """For marks of positions by squares, and each square's range of
    positions [first, last), whether the square holds a run of at least
    length marks in a row; as lines of squares by columns when the marks are
    positions by columns and the ranges belong to the lines."""
    positions, squares = marks.shape
    if length > positions:
        return numpy.zeros((len(first), squares), dtype=bool)
    sums = numpy.zeros((positions + 1, squares), dtype=numpy.int64)
    sums[1:, :] = marks.cumsum(axis=0)
    starts = (sums[length:, :] - sums[:-length, :]) == length
    start_sums = numpy.zeros((starts.shape[0] + 1, squares), dtype=numpy.int64)
    start_sums[1:, :] = starts.cumsum(axis=0)
    top = numpy.clip(last - length + 1, 0, starts.shape[0])
    low = numpy.minimum(first, top)
    return (start_sums[top, :] - start_sums[low, :]) > 0


class SquareSurvey:
    """The squares of the rows' extent, which of them are judged and the
    share of each that is rows.

    A square is judged when a band of rows runs right through it: rows
    that fill its whole width at least the floorplan's narrowest row piece
    deep (a strip crossing it), or its whole height at least that wide (a
    channel running through it). Every row then lies in some judged square,
    a partly filled square still needs its set wherever a channel or strip
    passes through it, and the corner of a row region that a square only
    clips is left to the squares that the region crosses."""

    def __init__(self, grid, block, step):
        self.grid = grid
        self.step = step
        self.xs = square_origins(grid.x_low, grid.x_high, step)
        self.ys = square_origins(grid.y_low, grid.y_high, step)
        self.columns = len(self.xs)
        self.lines = len(self.ys)
        if self.columns < 1 or self.lines < 1:
            raise ValueError(f"rows span less than a {SQUARE:.0f} um square")
        levels, sites = grid.filled.shape

        # Rows wholly within each square
        first_site, last_site = square_spans(self.xs - grid.x_low, grid.pitch, sites)
        first_level, last_level = square_spans(self.ys - grid.y_low, ROW_HEIGHT, levels)
        filled_sums = prefix_sums(grid.filled)
        filled = window_sums(filled_sums, first_level, last_level, first_site, last_site)
        self.share = filled * grid.pitch * ROW_HEIGHT / (SQUARE * SQUARE)

        block_sites = int(numpy.ceil(block / grid.pitch - 1e-6))
        block_levels = int(numpy.ceil(block / ROW_HEIGHT - 1e-6))
        self.block = (block_sites * grid.pitch, block_levels * ROW_HEIGHT)

        # Strips: levels filled across each square's width, then squares
        # with block_levels of them in a row
        along = numpy.zeros((levels, sites + 1), dtype=numpy.int64)
        along[:, 1:] = grid.filled.cumsum(axis=1)
        across = (along[:, last_site] - along[:, first_site]) == (last_site - first_site)[None, :]
        strips = runs_within(across, block_levels, first_level, last_level)

        # Channels: sites filled up each square's height, then squares with
        # block_sites of them side by side
        up = numpy.zeros((levels + 1, sites), dtype=numpy.int64)
        up[1:, :] = grid.filled.cumsum(axis=0)
        through = (up[last_level, :] - up[first_level, :]) == (last_level - first_level)[:, None]
        channels = runs_within(through.T, block_sites, first_site, last_site).T
        self.judged = strips | channels

    def counts(self, spares, masters):
        """Cells of each master wholly within each square, as masters by
        lines by columns."""
        counts = numpy.zeros((len(masters), self.lines, self.columns), dtype=int)
        for master, x0, y0, x1, y1, name in spares:
            if master not in masters:
                continue
            first_column, last_column = within(self.xs, x0, x1)
            first_line, last_line = within(self.ys, y0, y1)
            counts[masters.index(master), first_line:last_line, first_column:last_column] += 1
        return counts

    def empty(self, spares, spare_set):
        """Judged squares without a full set, whichever sets its cells come
        from, as (x, y, share, masters short)."""
        masters = sorted(spare_set)
        need = numpy.array([spare_set[master] for master in masters])[:, None, None]
        short = (self.counts(spares, masters) < need) & self.judged
        lines, columns = numpy.nonzero(short.any(axis=0))
        return [(self.xs[column], self.ys[line], self.share[line, column],
                 {master for master, lack in zip(masters, short[:, line, column]) if lack})
                for line, column in zip(lines, columns)]


def check_coverage(survey, spares, spare_set, verdict):
    """Every judged square holds a full set."""
    judged = int(survey.judged.sum())
    if judged == 0:
        print(f"{verdict}: coverage FAIL, no strip or channel of rows runs through a {SQUARE:.0f} um square")
        return False
    empty = survey.empty(spares, spare_set)
    partial = int((survey.judged & (survey.share < 0.9)).sum())
    bare = int((survey.share == 0).sum())
    skipped = survey.judged.size - judged
    state = "pass" if not empty else "FAIL"
    print(f"{verdict}: coverage {state}, {judged - len(empty)} of {judged} judged squares of {SQUARE:.0f} um "
          f"({survey.step} um steps) hold a full set; judged are the squares that a strip at least "
          f"{survey.block[1]:.2f} um deep or a channel at least {survey.block[0]:.2f} um wide runs through, {partial} of them under 90% rows")
    print(f"{verdict}: coverage skipped {skipped} squares: {bare} without rows, {skipped - bare} whose rows "
          f"no strip or channel crosses")
    for line in describe_regions(empty, survey.step, spares):
        print(f"{verdict}: {line}")
    return not empty


def set_centres(spares):
    cells = {}
    for master, x0, y0, x1, y1, name in spares:
        match = SET_NAME.match(name)
        if match:
            cells.setdefault(match.group(1), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    return {name: tuple(numpy.mean(points, axis=0)) for name, points in cells.items()}


def describe_regions(empty, step, spares):
    """Squares without a full set, joined into regions of neighbouring
    squares, with the sets nearest each region's middle."""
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
    centres = set_centres(spares)
    lines = []
    for squares in groups.values():
        xs = [x for x, *rest in squares]
        ys = [y for x, y, *rest in squares]
        shares = [100 * share for x, y, share, short in squares]
        short = sorted(set().union(*(short for *rest, short in squares)))
        middle_x = (min(xs) + max(xs)) / 2 + SQUARE / 2
        middle_y = (min(ys) + max(ys)) / 2 + SQUARE / 2
        nearest = sorted(centres, key=lambda name: numpy.hypot(centres[name][0] - middle_x,
                                                                centres[name][1] - middle_y))[:3]
        sets = ", ".join(f"{name} at ({centres[name][0]:.1f}, {centres[name][1]:.1f})" for name in nearest)
        lines.append(f"{len(squares)} squares at x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um "
                     f"({min(shares):.0f} to {max(shares):.0f}% rows) lack {', '.join(short)}")
        lines.append(f"  nearest sets to its middle ({middle_x:.1f}, {middle_y:.1f}): {sets}")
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
        spare_set, min_row_width = read_settings(args.settings)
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
    if not spares or not spare_flops:
        print(f"{verdict}: FAIL, {len(spares)} spare cells and {len(spare_flops)} spare flops")
        return 1
    percent = 100.0 * spare_area / logic_area
    area_ok = SHARE_LOW <= percent <= SHARE_HIGH
    print(f"{verdict}: area {'pass' if area_ok else 'FAIL'}, {spare_area:.1f} of {logic_area:.1f} um2 "
          f"({percent:.2f}%), {SHARE_LOW} to {SHARE_HIGH}% allowed")

    try:
        survey = SquareSurvey(rows, min_row_width, args.step)
    except ValueError as error:
        print(f"{verdict}: coverage FAIL, {error}")
        return 1
    coverage_ok = check_coverage(survey, spares, spare_set, verdict)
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
    judged = int(survey.judged.sum())
    print(f"{verdict}: use reported, {len(used)} of {len(members)} spare cells used "
          f"({sum(1 for spare in used if FLOP.match(spare[0]))} flops); free spares make a full set in "
          f"{judged - len(survey.empty(free, spare_set))} of {judged} judged squares")
    clock_ok = check_clocks(netlist, spare_flops, verdict)
    chain_ok = check_chains(netlist, spare_flops, verdict)

    passed = area_ok and coverage_ok and clock_ok and chain_ok
    print(f"{verdict}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
