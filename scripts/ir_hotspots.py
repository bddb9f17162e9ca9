#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py  --  IR-drop hot spots of a sign-off run
# ============================================================================

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload)")
CLOCK_MASTERS = re.compile(r"^sg13g2_slgcp")
FILTER_UNITS = ("vertical_filter", "horizontal_filter")

# Straps on the top layers span the core and Metal5 straps cover the SRAMs.
# The usual pitch is the 90th percentile of the gaps between long straps,
# because the grid groups its straps, and a gap wider than GAP_FACTOR times
# that counts as a strap gap.
MESH_LAYERS = ("TopMetal1", "TopMetal2", "Metal5")
MACRO_LAYER = "Metal5"
LONG_SHARE = 0.25
GAP_FACTOR = 1.5

# Cause thresholds
MACRO_NEAR_UM = 10.0
CLOCK_SHARE = 0.3
DENSITY_RATIO = 2.0
FAR_RATIO = 0.7


class InputError(Exception):
    pass


# ============================================================================
# Sign-off results
# ============================================================================

def read_voltages(path):
    """(instance, x, y, volts) of every node in one rail's voltage file."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        header = [name.strip() for name in reader.fieldnames or []]
        missing = [name for name in VOLTAGE_COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} (has {', '.join(header) or 'none'})")
        reader.fieldnames = header
        nodes = []
        for line, row in enumerate(reader, 2):
            try:
                nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                              float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {line}: not a number in {row}") from None
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def read_currents(path):
    """(layer, x0, y0, x1, y1, amperes) of every grid segment in one rail's current file."""
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty")
        header = [name.strip() for name in header]
        current = next((index for index, name in enumerate(header) if name.lower().startswith("current")), None)
        if current is None or len(header) < 7:
            raise InputError(f"{path}: no column Current after the two nodes (has {', '.join(header)})")
        for line, row in enumerate(reader, 2):
            try:
                segments.append((row[0], row[3], float(row[1]), float(row[2]), float(row[4]), float(row[5]),
                                 abs(float(row[current]))))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {line}: not a segment: {row}") from None
    return segments


def read_instance_power(path):
    """Power in watts of every instance, from the power check's table."""
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if len(header) < 6:
            raise InputError(f"{path}: expected instance, master and four power columns")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0].replace("\\", "")] = float(fields[5])
            except (IndexError, ValueError):
                raise InputError(f"{path}: not a power row: {line.strip()}") from None
    return power


# ============================================================================
# Layout
# ============================================================================

def read_lef_sizes(paths):
    """Width and height in um of every macro that the LEF files define."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


class Layout:
    """Cell placement, supply pins and supply straps of a DEF."""

    def __init__(self, path, sizes):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.core = None
        self.cells = []
        self.macros = []
        self.feeds = {}
        self.use = {}
        self.straps = {}
        self._read(path, sizes)

    def _read(self, path, sizes):
        section = None
        rows = []
        pending = ""
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self._statement(section, pending, sizes)
                    section, pending = None, ""
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / self.units for word in words if _number(word)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        x, y = float(words[3]) / self.units, float(words[4]) / self.units
                        count, step = int(words[7]), float(words[11]) / self.units
                        rows.append((x, y, x + count * step))
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "-":
                    self._statement(section, pending, sizes)
                    pending = line
                else:
                    pending += line
        if rows:
            heights = sorted({y for _, y, _ in rows})
            height = statistics.median([b - a for a, b in zip(heights, heights[1:])]) if len(heights) > 1 else 0.0
            self.core = (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + height)
        else:
            self.core = self.die
        if not self.cells:
            raise InputError(f"{path}: no placed components")

    def _statement(self, section, text, sizes):
        if not text.strip():
            return
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
            if not match:
                return
            name, master = match[1].replace("\\", ""), match[2]
            x, y = int(match[3]) / self.units, int(match[4]) / self.units
            self.cells.append((name, master, x, y))
            if master in sizes:
                width, height = sizes[master]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.macros.append((name, master, (x, y, x + width, y + height)))
        elif section == "PINS":
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            if net and re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                for x, y in re.findall(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    self.feeds.setdefault(net[1], []).append((int(x) / self.units, int(y) / self.units))
        elif section == "SPECIALNETS":
            name = text.split()[1]
            use = re.search(r"\+\s+USE\s+(POWER|GROUND)", text)
            if not use:
                return
            self.use[name] = use[1]
            straps = self.straps.setdefault(name, {})
            pattern = r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)"
            for layer, width, x0, y0, x1, y1 in re.findall(pattern, text):
                if layer not in MESH_LAYERS or int(width) == 0:
                    continue
                x0, y0 = int(x0) / self.units, int(y0) / self.units
                x1 = x0 if x1 == "*" else int(x1) / self.units
                y1 = y0 if y1 == "*" else int(y1) / self.units
                if x0 == x1:
                    straps.setdefault((layer, "vertical"), []).append((x0, min(y0, y1), max(y0, y1)))
                elif y0 == y1:
                    straps.setdefault((layer, "horizontal"), []).append((y0, min(x0, x1), max(x0, x1)))


def _number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


# ============================================================================
# Clusters
# ============================================================================

def clusters_of(points, link, owners=()):
    """Groups of points that lie within `link` um of each other (single linkage over a grid),
    with the points of one owner (a macro) always in one group."""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // link), int(y // link)), []).append(index)
    for (column, row), members in grid.items():
        for other in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for second in grid.get(other, ()):
                for first in members:
                    if first < second and math.dist(points[first], points[second]) <= link:
                        parent[root(first)] = root(second)
    first_of = {}
    for index, owner in enumerate(owners):
        if owner is not None:
            parent[root(index)] = root(first_of.setdefault(owner, index))
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(index)
    return list(groups.values())


# ============================================================================
# Causes
# ============================================================================

def unit_of(name, master):
    """The RTL unit, clock tree or flow step that an instance belongs to."""
    if CLOCK_NAMES.match(name) or CLOCK_MASTERS.match(master):
        return "clock tree"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1][2:]
    if parts[0].startswith("u_pad_"):
        return "pads"
    if parts[0] == "u_core":
        return "core glue logic"
    return "flow buffers"


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def short_macro(name):
    """u_core.u_line_memory.g_sram[6].u_sram.u_macro as line_memory g_sram[6]."""
    parts = [part for part in name.split(".") if part not in ("u_core", "u_macro", "u_sram")]
    return " ".join(part[2:] if part.startswith("u_") else part for part in parts)


class Judge:
    """Names the likely cause of a hot spot from the layout around it."""

    def __init__(self, layout, power, radius):
        self.layout = layout
        self.power = power
        self.radius = radius
        self.grid = {}
        self.cell_size = max(radius, 1.0)
        for name, master, x, y in layout.cells:
            self.grid.setdefault((int(x // self.cell_size), int(y // self.cell_size)), []).append((name, master, x, y))
        core = layout.core
        area = (core[2] - core[0]) * (core[3] - core[1])
        total = sum(power.get(name, 0.0) for name, _, x, y in layout.cells if box_distance(x, y, core) == 0)
        self.mean_density = total / area if area > 0 else 0.0
        self.pitches = {}
        self.long = {}
        for net, straps in layout.straps.items():
            for (layer, direction), lines in straps.items():
                span = core[3] - core[1] if direction == "vertical" else core[2] - core[0]
                if layer != MACRO_LAYER:
                    lines = [line for line in lines if line[2] - line[1] >= LONG_SHARE * span]
                self.long[(net, layer, direction)] = lines
                positions = sorted({round(line[0], 3) for line in lines})
                gaps = sorted(b - a for a, b in zip(positions, positions[1:]) if b - a > 0.5)
                if gaps:
                    self.pitches[(net, layer, direction)] = gaps[int(0.9 * (len(gaps) - 1))]
        self.farthest = {net: self._farthest_point(net) for net in layout.feeds}

    def _farthest_point(self, net):
        core = self.layout.core
        steps = 20
        points = [(core[0] + (core[2] - core[0]) * i / steps, core[1] + (core[3] - core[1]) * j / steps)
                  for i in range(steps + 1) for j in range(steps + 1)]
        return max(min(math.dist(point, feed) for feed in self.layout.feeds[net]) for point in points)

    def cells_in(self, box):
        low = (int(box[0] // self.cell_size), int(box[1] // self.cell_size))
        high = (int(box[2] // self.cell_size), int(box[3] // self.cell_size))
        for column in range(low[0], high[0] + 1):
            for row in range(low[1], high[1] + 1):
                for cell in self.grid.get((column, row), ()):
                    if box[0] <= cell[2] <= box[2] and box[1] <= cell[3] <= box[3]:
                        yield cell

    def strap_gap(self, net, x, y):
        """Text for each mesh layer whose straps leave a wide gap over the point."""
        found = []
        under = next((box for _, _, box in self.layout.macros if box_distance(x, y, box) == 0), None)
        for (layer, direction) in sorted(self.layout.straps.get(net, {})):
            lines = self.long[(net, layer, direction)]
            pitch = self.pitches.get((net, layer, direction))
            if layer == MACRO_LAYER:
                if under is None:
                    continue
                lines, pitch = self._over(lines, direction, under)
            if not pitch:
                continue
            across, along = (x, y) if direction == "vertical" else (y, x)
            spanning = sorted(position for position, start, end in lines if start <= along <= end)
            before = [position for position in spanning if position <= across]
            after = [position for position in spanning if position > across]
            axis = "x" if direction == "vertical" else "y"
            if not before or not after:
                found.append(f"no {layer} strap on one side of {axis} = {across:.0f}")
                continue
            gap = after[0] - before[-1]
            if gap > GAP_FACTOR * pitch:
                found.append(f"{layer} strap gap of {gap:.0f} um ({axis} = {before[-1]:.0f} to {after[0]:.0f}), "
                             f"pitch elsewhere {pitch:.0f} um")
        return found

    @staticmethod
    def _over(lines, direction, box):
        """Straps that lie over one macro, and their usual pitch there."""
        low, high = (box[0], box[2]) if direction == "vertical" else (box[1], box[3])
        start, end = (box[1], box[3]) if direction == "vertical" else (box[0], box[2])
        inside = [line for line in lines if low <= line[0] <= high and line[1] < end and line[2] > start]
        positions = sorted({round(line[0], 3) for line in inside})
        gaps = sorted(b - a for a, b in zip(positions, positions[1:]) if b - a > 0.5)
        return inside, gaps[int(0.9 * (len(gaps) - 1))] if gaps else None

    def judge(self, net, worst, box):
        """(nearest macro or unit, likely cause, evidence) of one hot spot."""
        instance, x, y = worst
        window = (box[0] - self.radius, box[1] - self.radius, box[2] + self.radius, box[3] + self.radius)
        area = (window[2] - window[0]) * (window[3] - window[1])
        by_unit = {}
        for name, master, _, _ in self.cells_in(window):
            unit = unit_of(name, master)
            by_unit[unit] = by_unit.get(unit, 0.0) + self.power.get(name, 0.0)
        local = sum(by_unit.values())
        units = sorted(((watts, unit) for unit, watts in by_unit.items() if watts > 0), reverse=True)
        macro = min(((box_distance(x, y, macro_box), name) for name, _, macro_box in self.layout.macros), default=None)

        where = []
        causes = []
        if macro and (macro[0] <= MACRO_NEAR_UM or instance == macro[1]):
            where.append(f"SRAM {short_macro(macro[1])}")
            causes.append(f"SRAM supply pins of {short_macro(macro[1])}")
        elif macro:
            where.append(f"{macro[0]:.0f} um from SRAM {short_macro(macro[1])}")
        if units:
            where.append(f"{units[0][1]} ({100 * units[0][0] / local:.0f}% of local power)")
        clock = by_unit.get("clock tree", 0.0)
        if local > 0 and clock / local >= CLOCK_SHARE:
            causes.append(f"clock buffers ({100 * clock / local:.0f}% of local power)")
        density = (local / area) / self.mean_density if area > 0 and self.mean_density > 0 else 0.0
        if density >= DENSITY_RATIO and units:
            leader = units[0][1]
            kind = "dense filter logic" if leader in FILTER_UNITS else f"dense {leader} logic"
            causes.append(f"{kind} ({density:.1f} times the mean power density)")
        causes.extend(self.strap_gap(net, x, y))
        feeds = self.layout.feeds.get(net)
        if feeds:
            distance = min(math.dist((x, y), feed) for feed in feeds)
            if distance >= FAR_RATIO * self.farthest[net]:
                causes.append(f"distance from pads ({distance:.0f} um to the nearest {net} pad)")
        if not causes:
            causes.append("mesh resistance over a spread load, no single cause")
        return "; ".join(where) or "core", "; ".join(causes)


# ============================================================================
# Report
# ============================================================================

def hot_spots(nodes, threshold, link, extent, macros):
    """(worst node, box, node count) of each group of nodes over the threshold. A group wider
    than `extent` um is split at a threshold halfway to its own worst drop, so that a broad
    shoulder of moderate drop does not hide the peaks on it."""
    spots = []
    owners = [node[1] if node[1] in macros else None for node in nodes]
    for group in clusters_of([(x, y) for _, _, x, y in nodes], link, owners):
        members = [nodes[index] for index in group]
        peak = max(members)
        box = (min(m[2] for m in members), min(m[3] for m in members), max(m[2] for m in members), max(m[3] for m in members))
        wide = math.hypot(box[2] - box[0], box[3] - box[1]) > extent and peak[1] not in macros
        higher = (threshold + peak[0]) / 2
        if wide and peak[0] - threshold > 1e-6:
            spots.extend(hot_spots([m for m in members if m[0] >= higher], higher, link, extent, macros))
        else:
            spots.append((peak, box, len(members)))
    return spots


def analyse(run, layout, judge, supply, fraction, threshold_mv, link, extent, limit_pct, most):
    """Rails of one run: each with its worst drop, threshold and hot spots."""
    rails = []
    files = sorted((run / "ir").glob("*.voltage.csv"))
    if not files:
        raise InputError(f"{run / 'ir'}: no *.voltage.csv")
    for path in files:
        net = path.name[:-len(".voltage.csv")]
        currents = path.with_name(f"{net}.current.csv")
        if not currents.is_file():
            raise InputError(f"{currents}: missing")
        use = layout.use.get(net)
        if use is None:
            raise InputError(f"{net}: not a supply net of the layout")
        segments = read_currents(currents)

        # Filler and other cells that draw no power are left out, as sign-off does
        nodes = [node for node in read_voltages(path) if judge.power.get(node[0], 0.0) > 0]
        if not nodes:
            raise InputError(f"{path}: no node of an instance that draws power")
        drops = [((supply - volts) if use == "POWER" else volts, instance, x, y) for instance, x, y, volts in nodes]
        worst = max(drops)
        threshold = threshold_mv / 1e3 if threshold_mv is not None else fraction * worst[0]
        hot = [drop for drop in drops if drop[0] >= threshold and drop[0] > 0]
        macros = {name for name, _, _ in layout.macros}
        spots = hot_spots(hot, threshold, link, extent, macros)
        spots.sort(key=lambda spot: spot[0][0], reverse=True)
        rows = []
        for peak, box, count in spots[:most]:
            drop, instance, x, y = peak
            where, cause = judge.judge(net, (instance, x, y), box)
            heaviest = max(((amperes, layer, other) for layer, other, x0, y0, x1, y1, amperes in segments
                            if box_distance((x0 + x1) / 2, (y0 + y1) / 2, box) <= link), default=None)
            if heaviest:
                path_text = heaviest[1] if heaviest[1] == heaviest[2] else f"the {heaviest[1]}-{heaviest[2]} via"
                cause += f"; heaviest grid segment {1e3 * heaviest[0]:.3g} mA on {path_text}"
            rows.append((net, x, y, box, drop, count, where, cause))
        rails.append({"net": net, "use": use, "worst": worst, "threshold": threshold, "spots": len(spots),
                      "rows": rows, "failed": 100 * worst[0] / supply > limit_pct})
    return rails


def write_rst(rails, run, supply, limit_pct, fraction, threshold_mv, output):
    limit_mv = supply * limit_pct * 10
    rule = f"{threshold_mv:g} mV" if threshold_mv is not None else f"{100 * fraction:.0f}% of the rail's worst drop"
    lines = [
        ".. Generated by scripts/ir_hotspots.py (make ir-hotspots), do not edit",
        "",
        "IR Hot Spots",
        "============",
        "",
        f"The static IR drop of sign-off run ``{run}`` is summarized below per rail, against the limit of",
        f"{limit_pct:g}% of {supply:g} V ({limit_mv:.1f} mV).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Worst drop (mV)",
        "     - Of supply (%)",
        "     - Worst place (um)",
        "     - Threshold (mV)",
        "     - Hot spots",
        "     - Result",
    ]
    for rail in rails:
        drop, instance, x, y = rail["worst"]
        lines += [f"   * - {rail['net']}", f"     - {1e3 * drop:.2f}", f"     - {100 * drop / supply:.3f}",
                  f"     - ({x:.1f}, {y:.1f})", f"     - {1e3 * rail['threshold']:.2f}", f"     - {rail['spots']}", f"     - {'FAIL' if rail['failed'] else 'pass'}"]
    lines += [
        "",
        f"Each hot spot groups the nodes whose drop is at least {rule}, and is",
        "placed at its worst node. The cause is read from the layout around it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 12 12 8 8 6 22 36",
        "",
        "   * - Rail",
        "     - Place (um)",
        "     - Extent (um)",
        "     - Drop (mV)",
        "     - Drop (%)",
        "     - Nodes",
        "     - Nearest macro or unit",
        "     - Likely cause",
    ]
    for rail in rails:
        for net, x, y, box, drop, count, where, cause in rail["rows"]:
            lines += [f"   * - {net}", f"     - ({x:.1f}, {y:.1f})",
                      f"     - {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f}",
                      f"     - {1e3 * drop:.2f}", f"     - {100 * drop / supply:.3f}", f"     - {count}",
                      f"     - {where}", f"     - {cause}"]
    text = "\n".join(lines) + "\n"
    if output:
        Path(output).parent.mkdir(parents=True, exist_ok=True)
        Path(output).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Lists the IR-drop hot spots of a sign-off run, with their likely causes.")
    parser.add_argument("--run", required=True, help="sign-off output folder holding ir/ and power/")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run judged")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--fraction", type=float, default=0.75, help="hot-spot threshold as a share of the worst drop")
    parser.add_argument("--threshold-mv", type=float, help="hot-spot threshold in mV, instead of --fraction")
    parser.add_argument("--link-um", type=float, default=25.0, help="nodes closer than this join one hot spot")
    parser.add_argument("--extent-um", type=float, default=200.0, help="hot spots wider than this are split")
    parser.add_argument("--radius-um", type=float, default=50.0, help="margin around a hot spot for its causes")
    parser.add_argument("--most", type=int, default=12, help="hot spots listed per rail")
    parser.add_argument("--output", help="reStructuredText file to write")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        for path in [Path(args.def_file), *map(Path, args.lef)]:
            if not path.is_file():
                raise InputError(f"{path}: missing")
        layout = Layout(args.def_file, read_lef_sizes(args.lef))
        power_file = run / "power" / "instances.tsv"
        if not power_file.is_file():
            raise InputError(f"{power_file}: missing")
        judge = Judge(layout, read_instance_power(power_file), args.radius_um)
        rails = analyse(run, layout, judge, args.supply, args.fraction, args.threshold_mv, args.link_um,
                        args.extent_um, args.limit_pct, args.most)
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    text = write_rst(rails, run, args.supply, args.limit_pct, args.fraction, args.threshold_mv, args.output)
    if not args.output:
        print(text, end="")
    for rail in rails:
        drop = rail["worst"][0]
        verdict = "FAIL" if rail["failed"] else "PASS"
        print(f"{verdict} {rail['net']} worst drop {1e3 * drop:.2f} mV, {100 * drop / args.supply:.3f}% "
              f"(limit {args.limit_pct:g}%), {rail['spots']} hot spots")
    sys.exit(1 if any(rail["failed"] for rail in rails) else 0)


if __name__ == "__main__":
    main()
