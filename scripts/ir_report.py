#!/usr/bin/env python3
# ============================================================================
# ir_report.py  --  hand-off power grid and IR-drop report
# ============================================================================

import argparse
import csv
import json
import re
import statistics
import struct
import sys
import tomllib
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import numpy

MAP_PIXELS = 300
BAR_PIXELS = 16
GAP_PIXELS = 8

# Colour stops of the drop maps, from no drop to the scale's top
COLOURS = numpy.array([(20, 20, 90), (30, 110, 200), (40, 190, 120), (240, 220, 40), (220, 40, 30)], dtype=float)

LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class InputError(Exception):
    pass


# ============================================================================
# Grid as built
# ============================================================================

class Grid:
    """Outline, macros, supply wires and vias written by the grid script."""

    def __init__(self, path):
        if not path.is_file():
            raise InputError(f"{path}: missing")
        self.die = self.core = None
        self.macros = []
        self.use = {}
        self.wires = []
        self.vias = []
        self.fill = Counter()
        for line_number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                self._record(fields)
            except (IndexError, ValueError):
                raise InputError(f"{path}:{line_number}: unparsed record: {line}") from None
        if self.die is None or not self.wires or not self.vias or not self.use:
            raise InputError(f"{path}: no die, supply wires or vias")
        rings = [box for _, _, shape, box in self.wires if shape == "RING"]
        self.ring = (min(box[0] for box in rings), min(box[1] for box in rings),
                     max(box[2] for box in rings), max(box[3] for box in rings)) if rings else None

    def _record(self, fields):
        kind = fields[0]
        if kind in ("die", "core"):
            setattr(self, kind, tuple(map(float, fields[1:5])))
        elif kind == "macro":
            self.macros.append((fields[1].replace("\\", ""), fields[2], tuple(map(float, fields[3:7]))))
        elif kind == "net":
            self.use[fields[1]] = fields[2]
        elif kind == "wire":
            net, layer, shape = fields[1:4]
            box = tuple(map(float, fields[4:8]))
            if shape == "DRCFILL":
                self.fill[(net, layer)] += 1
            else:
                self.wires.append((net, layer, shape, box))
        elif kind == "via":
            net, name, bottom, top, cuts = fields[1:6]
            self.vias.append((net, name, bottom, top, cuts, float(fields[6]), float(fields[7])))
        else:
            raise ValueError(kind)

    def macro_at(self, x, y, margin=0.0):
        for name, master, box in self.macros:
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                return name, master
        return None


def outside_core(grid, x, y):
    """Core ring or pad joins for a point outside the core rows, else None."""
    core = grid.core or grid.die
    if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
        return None
    ring = grid.ring or core
    return "core ring" if ring[0] <= x <= ring[2] and ring[1] <= y <= ring[3] else "pad joins"


def region_of(grid, box):
    """Core, pad joins outside it, or the SRAM kind that a wire lies within."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    outside = outside_core(grid, x, y)
    if outside:
        return outside
    for _, master, macro in grid.macros:
        if macro[0] - 3 <= box[0] and box[2] <= macro[2] + 3 and macro[1] - 3 <= box[1] and box[3] <= macro[3] + 3:
            return f"over {master}"
    return "core"


def place_of(grid, x, y):
    """Core, pad joins or the SRAM kind under a via."""
    outside = outside_core(grid, x, y)
    if outside:
        return outside
    inside = grid.macro_at(x, y)
    return "core" if inside is None else f"over {inside[1]}"


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def stacks_of(grid):
    """Vias of one net at one place, as (net, x, y, bottom, top, cut arrays from the bottom up)."""
    places = defaultdict(list)
    for net, name, bottom, top, cuts, x, y in grid.vias:
        places[(net, round(x, 2), round(y, 2))].append((layer_rank(bottom), bottom, top, cuts))
    stacks = []
    for (net, x, y), vias in places.items():
        vias.sort()
        levels = []
        for _, _, _, cuts in vias:
            if levels and levels[-1][0] == cuts:
                levels[-1][1] += 1
            else:
                levels.append([cuts, 1])
        text = ", ".join(cuts if count == 1 else f"{cuts} x{count}" for cuts, count in levels)
        stacks.append((net, x, y, vias[0][1], max(vias, key=lambda via: layer_rank(via[2]))[2], text))
    return stacks


def strap_rows(grid):
    """One row per layer, use, direction and width, with counts and pitch for each net."""
    groups = defaultdict(lambda: defaultdict(list))
    for net, layer, shape, box in grid.wires:
        width_x, width_y = box[2] - box[0], box[3] - box[1]
        horizontal = width_x >= width_y
        width = round(min(width_x, width_y), 3)
        length = max(width_x, width_y)
        position = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
        use = {"RING": "core ring", "FOLLOWPIN": "cell rails"}.get(shape) or region_of(grid, box)
        key = (layer, use, "horizontal" if horizontal else "vertical", width)
        groups[key][net].append((position, length))
    rows = []
    nets = sorted(grid.use)
    for key in sorted(groups, key=lambda key: (LAYER_ORDER.index(key[0]) if key[0] in LAYER_ORDER else 99, key[1:])):
        layer, use, direction, width = key
        counts = [len(groups[key].get(net, [])) for net in nets]
        pitches = []
        for net in nets:
            positions = sorted({round(position, 2) for position, _ in groups[key].get(net, [])})
            gaps = [round(b - a, 2) for a, b in zip(positions, positions[1:]) if b - a > 0.01]
            if gaps:
                pitches.append(Counter(gaps).most_common(1)[0][0])
        lengths = [length for net in nets for _, length in groups[key].get(net, [])]
        rows.append([layer, use, direction, f"{width:g}", *counts,
                     f"{min(pitches):g}" if pitches and use != "core ring" else "", f"{statistics.median(lengths):.0f}"])
    return nets, rows


def via_rows(grid, stacks):
    """Via stacks by layers, cut arrays and place, for each net."""
    counts = defaultdict(Counter)
    for net, x, y, bottom, top, cuts in stacks:
        counts[(bottom, top, cuts, place_of(grid, x, y))][net] += 1
    nets = sorted(grid.use)
    rows = []
    for key in sorted(counts, key=lambda key: (layer_rank(key[0]), layer_rank(key[1]), key[3], key[2])):
        bottom, top, cuts, place = key
        rows.append([f"{bottom} to {top}", cuts, place, *(counts[key][net] for net in nets)])
    return nets, rows


def join_rows(grid, stacks):
    """Via stacks that land on each SRAM's own supply pins (Metal4), per macro."""
    per_macro = defaultdict(Counter)
    tops = defaultdict(set)
    for net, x, y, bottom, top, cuts in stacks:
        inside = grid.macro_at(x, y)
        if bottom == "Metal4" and inside:
            per_macro[inside][net] += 1
            tops[inside[1]].add(top)
    nets = sorted(grid.use)
    rows = []
    for master in sorted({master for _, master, _ in grid.macros}):
        macros = [(name, other) for name, other, _ in grid.macros if other == master]
        cells = []
        for net in nets:
            values = [per_macro[macro][net] for macro in macros]
            cells.append(f"{min(values)} to {max(values)}" if min(values) != max(values) else f"{values[0]}")
        joins = ", ".join(f"Metal4 to {top}" for top in sorted(tops[master], key=layer_rank)) or "none"
        rows.append([master, len(macros), joins, *cells])
    return nets, rows


# ============================================================================
# IR results
# ============================================================================

def read_drops(folder):
    """Drop in % and mV, worst place and IR-analysis power of each rail of one run."""
    report = folder / "report.json"
    if not report.is_file():
        raise InputError(f"{report}: missing")
    checks = json.loads(report.read_text()).get("checks", {})
    ir, power = checks.get("ir"), checks.get("power")
    if not ir or not power:
        raise InputError(f"{report}: no ir or power check")
    total = power.get("figures", {}).get("power_mw", {}).get("value")
    if total is None:
        raise InputError(f"{report}: the power check has no power_mw")
    rails = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][5:]
        match = re.match(r"\s*([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item["text"])
        if not match:
            raise InputError(f"{report}: unparsed ir item {item['name']}: {item['text']}")
        log = folder / "ir" / f"{rail}.log"
        if not log.is_file():
            raise InputError(f"{log}: missing")
        text = log.read_text()
        rail_power = re.search(r"Total power\s*:\s*([-0-9.e+]+)\s*W", text)
        supply = re.search(r"Supply voltage\s*:\s*([-0-9.e+]+)\s*V", text)
        if not rail_power or not supply:
            raise InputError(f"{log}: no total power or supply voltage")
        rails[rail] = {"pct": float(match[1]), "mv": float(match[3]), "instance": match[4].replace("\\", ""),
                       "x": float(match[5]), "y": float(match[6]), "rail_mw": 1e3 * float(rail_power[1]),
                       "supply": float(supply[1])}
    if not rails:
        raise InputError(f"{report}: the ir check has no drop items")
    layouts = [digest for name, digest in json.loads(report.read_text()).get("inputs", {}).items() if name.endswith(".def")]
    return {"total_mw": total, "rails": rails, "layout": layouts[0] if layouts else None}


def read_voltages(path):
    """x, y and volts of every node of one rail's voltage file."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            raise InputError(f"{path}: no column X location, Y location or Voltage (has {', '.join(header)})") from None
        values = []
        for line_number, row in enumerate(reader, 2):
            try:
                values.append([float(row[column]) for column in columns])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{line_number}: not a node: {row}") from None
    if not values:
        raise InputError(f"{path}: no nodes")
    return numpy.array(values)


# ============================================================================
# Drop maps
# ============================================================================

def colour(levels):
    """Colours of levels from 0 to 1 along the colour stops."""
    position = numpy.clip(levels, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    share = (position - low)[..., None]
    return (COLOURS[low] * (1 - share) + COLOURS[low + 1] * share).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(grid, nodes, drops_mv, scale, path):
    """Worst drop in each pixel over the die, SRAM outlines in white, and a colour bar."""
    x0, y0, x1, y1 = grid.die
    size = max(x1 - x0, y1 - y0)
    column = numpy.clip(((nodes[:, 0] - x0) / size * MAP_PIXELS).astype(int), 0, MAP_PIXELS - 1)
    row = numpy.clip(((y1 - nodes[:, 1]) / size * MAP_PIXELS).astype(int), 0, MAP_PIXELS - 1)
    worst = numpy.full((MAP_PIXELS, MAP_PIXELS), -1.0)
    numpy.maximum.at(worst, (row, column), drops_mv)
    image = numpy.full((MAP_PIXELS, MAP_PIXELS + GAP_PIXELS + BAR_PIXELS, 3), 255, dtype=numpy.uint8)
    mapped = colour((worst - scale[0]) / (scale[1] - scale[0]))
    mapped[worst < 0] = (60, 60, 60)
    image[:, :MAP_PIXELS] = mapped
    for _, _, box in grid.macros:
        left, right = (int((box[0] - x0) / size * MAP_PIXELS), int((box[2] - x0) / size * MAP_PIXELS))
        top, bottom = (int((y1 - box[3]) / size * MAP_PIXELS), int((y1 - box[1]) / size * MAP_PIXELS))
        right, bottom = min(right, MAP_PIXELS - 1), min(bottom, MAP_PIXELS - 1)
        image[top:bottom + 1, [left, right]] = 255
        image[[top, bottom], left:right + 1] = 255
    bar = colour(numpy.linspace(1.0, 0.0, MAP_PIXELS))
    image[:, MAP_PIXELS + GAP_PIXELS:] = bar[:, None, :]
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, image)


# ============================================================================
# Report
# ============================================================================

def table(intro, header, rows, widths=None):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def section(title, underline):
    return [title, underline * len(title), ""]


def write_report(args, grid, runs, limit_pct, images):
    label = args.label or f"the run of commit {args.commit}"
    scaled_limit = limit_pct * args.factor
    lines = [
        ".. Generated by scripts/ir_report.py, do not edit",
        f".. Command: {args.command}",
        f".. Run: {label}",
        f".. Commit: {args.commit}",
        "",
        "======================================",
        "Admiral-SCL Power Grid and IR Drop",
        "======================================",
        "",
    ]

    power_rail = next((net for net, use in sorted(grid.use.items()) if use == "POWER"), None)
    supply = runs["virus"]["rails"].get(power_rail, {}).get("supply", 0.0)
    if supply <= 0:
        raise InputError("no supply voltage of the power rail in the IR results")
    layout = runs["virus"]["layout"]
    if layout and all(result["layout"] == layout for result in runs.values()):
        same = "which read the same layout (its DEF has the same digest)."
    else:
        same = "whose layout is not shown to be the same (DEF digests differ or are missing)."
    lines += section("1. Design and Analysis", "=")
    lines += [
        f"The core supply of Admiral-SCL is one VDD and one VSS rail at {supply:g} V, fed from the core supply",
        "pads through a ring on TopMetal1 and TopMetal2. The grid below was read from the special wires and",
        f"vias of the routed database of sign-off {label}. The static IR drop is that",
        "run's own figure for the power virus, and that of the power comparison runs for the two busiest",
        f"legal modes, {same} Drop is linear in current, so the drop at a higher power scales with it.",
        "",
    ]

    # Straps
    lines += section("2. Grid as Built", "=")
    nets, rows = strap_rows(grid)
    lines += table("The supply wires of each layer are given below. A count is the number of wires of one net, "
                   "and the pitch is the most common distance between neighbouring wires of one net.",
                   ["Layer", "Use", "Direction", "Width (um)", *(f"{net} wires" for net in nets), "Pitch (um)",
                    "Length (um)"], rows)
    if grid.fill:
        patches = ", ".join(f"{count} on {net} {layer}" for (net, layer), count in sorted(grid.fill.items()))
        lines += [f"The grid generator also added short patches that keep the wires clear of spacing faults ({patches}).", ""]
    stacks = stacks_of(grid)
    nets, rows = via_rows(grid, stacks)
    lines += table("The vias between the supply layers are given below as stacks, by the layers they join, the "
                   "cut array of each via from the bottom up, and place.",
                   ["Layers", "Cut arrays", "Place", *(f"{net} stacks" for net in nets)], rows, [20, 30, 30, 10, 10])
    nets, rows = join_rows(grid, stacks)
    lines += table("Each SRAM has its supply pins on Metal4. The via stacks that land on them within each macro are "
                   "given below, as the range over the macros of one kind.",
                   ["SRAM", "Macros", "Joins", *(f"{net} stacks per macro" for net in nets)], rows)

    # Drop
    lines += section("3. Static IR Drop", "=")
    rows = []
    for name, result in runs.items():
        for rail, figures in sorted(result["rails"].items()):
            scaled = figures["pct"] * args.factor
            rows.append([name, rail, f"{result['total_mw']:.1f}", f"{figures['rail_mw']:.1f}", f"{figures['mv']:.2f}",
                         f"{figures['pct']:.3f}", f"{scaled:.3f}",
                         "yes" if figures["pct"] <= limit_pct and scaled <= scaled_limit else "no",
                         f"``{figures['instance']}`` ({figures['x']:.0f}, {figures['y']:.0f})"])
    lines += table(f"The worst drop of each rail is given below against the specification's limit of {limit_pct:g}% "
                   f"of the supply at the workload's own power and {scaled_limit:g}% at {args.factor:g} times it. "
                   "Chip power includes the pads, and rail power is the core power that the IR analysis spreads "
                   "over the grid.",
                   ["Workload", "Rail", "Chip power (mW)", "Rail power (mW)", "Drop (mV)", "Drop (%)",
                    f"At {args.factor:g} x (%)", "Within limit", "Worst place (um)"], rows,
                   [10, 6, 9, 9, 8, 8, 8, 7, 35])
    worst = max(((figures["pct"], name, rail) for name, result in runs.items() for rail, figures in result["rails"].items()))
    lines += [f"The largest drop is {worst[0]:.3f}% on {worst[2]} in the {worst[1]} workload, "
              f"{worst[0] * args.factor:.3f}% at {args.factor:g} times its power.", ""]
    for name, result in runs.items():
        if name == "virus":
            continue
        drops = " and ".join(f"{figures['pct'] * args.factor:.3f}% on {rail}" for rail, figures in sorted(result["rails"].items()))
        lines += [f"At {args.factor:g} times its own power ({result['total_mw'] * args.factor:.1f} mW), {name} drops "
                  f"{drops}, against the limit of {scaled_limit:g}%.", ""]

    # Maps
    lines += section("4. Drop Maps", "=")
    lines += [
        "Each map shows the worst drop in each pixel of the die for the power virus, on one scale for both",
        f"rails from {images['scale'][0]:.2f} mV (dark blue) to {images['scale'][1]:.2f} mV (red), as on the bar at its right.",
        "The SRAM outlines are drawn in white, and gray pixels hold no node of the grid.",
        "",
    ]
    for rail, image in images["files"].items():
        lines += [f".. figure:: images/{image.name}", "   :width: 320px", f"   :alt: static IR drop of {rail}", "",
                  f"   {rail}, power virus, worst {runs['virus']['rails'][rail]['mv']:.2f} mV", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off power grid and IR-drop report.")
    parser.add_argument("--run", required=True, help="sign-off run folder of the power virus")
    parser.add_argument("--power", required=True, help="power comparison folder with one run folder per case")
    parser.add_argument("--case", action="append", default=[], help="a workload of the power comparison")
    parser.add_argument("--grid", required=True, help="grid_shapes.tsv of the grid script")
    parser.add_argument("--limits", required=True, help="locked limits with the IR-drop limit")
    parser.add_argument("--factor", type=float, default=1.25, help="power factor of the second limit")
    parser.add_argument("--images", required=True, help="folder for the drop maps")
    parser.add_argument("--label", help="name of the run in the text, the folder by default")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        limits_file = Path(args.limits)
        if not limits_file.is_file():
            raise InputError(f"{limits_file}: missing")
        limit_pct = tomllib.loads(limits_file.read_text()).get("limits", {}).get("ir_drop_pct")
        if limit_pct is None:
            raise InputError(f"{limits_file}: no [limits] ir_drop_pct")
        grid = Grid(Path(args.grid))
        runs = {"virus": read_drops(Path(args.run))}
        for case in args.case:
            runs[case] = read_drops(Path(args.power) / case)
        for name, result in runs.items():
            missing = set(grid.use) - set(result["rails"])
            if missing:
                raise InputError(f"{name}: no drop of {', '.join(sorted(missing))}")

        images = {"files": {}}
        drops = {}
        for rail in sorted(grid.use):
            nodes = read_voltages(Path(args.run) / "ir" / f"{rail}.voltage.csv")
            supply = runs["virus"]["rails"][rail]["supply"]
            drops[rail] = (nodes, 1e3 * ((supply - nodes[:, 2]) if grid.use[rail] == "POWER" else nodes[:, 2]))
        low = min(float(rail_drops.min()) for _, rail_drops in drops.values())
        high = max(float(rail_drops.max()) for _, rail_drops in drops.values())
        if high <= low:
            raise InputError("the voltage files show no drop")
        images["scale"] = (low, high)
        for rail, (nodes, rail_drops) in drops.items():
            path = Path(args.images) / f"ir_drop_{rail}.png"
            drop_map(grid, nodes, rail_drops, images["scale"], path)
            images["files"][rail] = path
        text = write_report(args, grid, runs, limit_pct, images)
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    for name, result in runs.items():
        for rail, figures in sorted(result["rails"].items()):
            print(f"{name:9s} {rail} {figures['mv']:6.2f} mV {figures['pct']:.3f}% "
                  f"({figures['pct'] * args.factor:.3f}% at {args.factor:g} x)")


if __name__ == "__main__":
    main()
