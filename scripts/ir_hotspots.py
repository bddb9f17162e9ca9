#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py  --  IR-drop regions of a sign-off run
# ============================================================================

import argparse
import bisect
import csv
import re
import shlex
import statistics
import sys
from pathlib import Path

VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Grouping: a region joins the cells of the TopMetal1/TopMetal2 mesh whose
# worst node drops at least THRESHOLD_SHARE of the rail's worst drop, with
# cells that touch at a side or a corner merged. Without straps in the layout
# the cells fall back to squares of FALLBACK_PITCH_UM.
THRESHOLD_SHARE = 0.85
MESH_LAYERS = ("TopMetal1", "TopMetal2")
LONG_SHARE = 0.5
FALLBACK_PITCH_UM = 75.6

# Causes
EDGE_BAND_UM = 25.0
PAD_SHARE = 0.5
JOIN_REACH_UM = 50.0
PAD_WIDTH_UM = 80.0
GAP_FACTOR = 1.5
VIA_COVER = 0.9
CLOCK_SHARE = 0.3
CLOCK_MIN_BUFFERS = 4
MACRO_LAYER = "Metal5"

SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_)")
CLOCK_MASTERS = re.compile(r"^sg13g2_slgcp")


class InputError(Exception):
    pass


# ============================================================================
# Sign-off results
# ============================================================================

def read_voltages(path):
    """(instance, x, y, volts) of every node in one rail's voltage file."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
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


def read_vias(path):
    """(layer, other layer, x, y, amperes) of every via segment in one rail's current file."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    vias = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if len(header) < 7 or not header[6].lower().startswith("current"):
            raise InputError(f"{path}: expected two nodes and a Current column (has {', '.join(header) or 'none'})")
        for line, row in enumerate(reader, 2):
            try:
                if row[0] != row[3]:
                    vias.append((row[0], row[3], float(row[1]), float(row[2]), abs(float(row[6]))))
                else:
                    float(row[6])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {line}: not a segment: {row}") from None
    return vias


def read_instance_power(path):
    """Power in watts of every instance, from the power check's table."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if len(header) < 6:
            raise InputError(f"{path}: expected instance, master and four power columns")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0].replace("\\", "")] = float(fields[5])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {line_number}: not a power row: {line.strip()}") from None
    return power


def rail_drops(run, supply, uses):
    """Drop in volts of every node of each rail of one run, by net."""
    files = sorted((run / "ir").glob("*.voltage.csv"))
    if not files:
        raise InputError(f"{run / 'ir'}: no *.voltage.csv")
    rails = {}
    for path in files:
        net = path.name[:-len(".voltage.csv")]
        if net not in uses:
            raise InputError(f"{path}: {net} is not a supply net of the layout")
        ground = uses[net] == "GROUND"
        rails[net] = [(volts if ground else supply - volts, instance, x, y)
                      for instance, x, y, volts in read_voltages(path)]
    return rails


# ============================================================================
# Layout
# ============================================================================

def read_lef_sizes(paths):
    """Width and height in um of every macro that the LEF files define."""
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"{path}: missing")
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\w+)\s+)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)|([A-Za-z_]\S*))")


class Layout:
    """Placement, supply pads and supply wires of a DEF."""

    def __init__(self, path, sizes):
        self.units = 1000.0
        self.die = None
        self.core = None
        self.cells = {}
        self.macros = []
        self.pads = {}
        self.use = {}
        self.wires = {}
        self.vias = {}
        self.via_layers = {}
        self._read(path, sizes)

    def _read(self, path, sizes):
        if not path.is_file():
            raise InputError(f"{path}: missing")
        section = None
        pending = ""
        rows = []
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
                        numbers = [float(word) / self.units for word in re.findall(r"-?\d+", line)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        x, y = float(words[3]) / self.units, float(words[4]) / self.units
                        count, step = int(words[7]), float(words[11]) / self.units
                        rows.append((x, y, x + count * step))
                    elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "-":
                    self._statement(section, pending, sizes)
                    pending = line
                else:
                    pending += line
        if self.die is None:
            raise InputError(f"{path}: no DIEAREA")
        if not self.cells:
            raise InputError(f"{path}: no placed components")
        if rows:
            heights = sorted({y for _, y, _ in rows})
            height = statistics.median(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
            self.core = (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + height)
        else:
            self.core = self.die

    def _statement(self, section, text, sizes):
        if not text.strip():
            return
        if section == "VIAS":
            name = text.split()[1]
            self.via_layers[name] = set(re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d|Cont)\b", text))
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
            if not match:
                return
            name, master = match[1].replace("\\", ""), match[2]
            x, y = int(match[3]) / self.units, int(match[4]) / self.units
            self.cells[name] = (master, x, y)
            if master in sizes:
                width, height = sizes[master]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.macros.append((name, (x, y, x + width, y + height)))
            for net, pad_master in SUPPLY_PADS.items():
                if master == pad_master:
                    self.pads.setdefault(net, []).append((name, (x, y)))
        elif section == "SPECIALNETS":
            name = text.split()[1]
            use = re.search(r"\+\s+USE\s+(POWER|GROUND)", text)
            if not use:
                return
            self.use[name] = use[1]
            wires = self.wires.setdefault(name, [])
            vias = self.vias.setdefault(name, [])
            for layer, width, shape, x0, y0, x1, y1, via in WIRE.findall(text):
                x0, y0 = int(x0) / self.units, int(y0) / self.units
                if via:
                    vias.append((via, x0, y0))
                    continue
                if int(width) == 0:
                    continue
                x1 = x0 if x1 == "*" else int(x1) / self.units
                y1 = y0 if y1 == "*" else int(y1) / self.units
                half = int(width) / self.units / 2
                box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                       max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                wires.append((layer, shape or "", 2 * half, box))

    def straps(self, net, layer, vertical, share=LONG_SHARE):
        """(position, width) of the long straps of one net on one layer."""
        core = self.core
        span = (core[3] - core[1]) if vertical else (core[2] - core[0])
        found = []
        for wire_layer, shape, width, box in self.wires.get(net, ()):
            if wire_layer != layer or shape == "RING":
                continue
            length = (box[3] - box[1]) if vertical else (box[2] - box[0])
            across = (box[2] - box[0]) if vertical else (box[3] - box[1])
            if length >= share * span and length > across:
                found.append((((box[0] + box[2]) if vertical else (box[1] + box[3])) / 2, width))
        return sorted(set(found))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ============================================================================
# Mesh cells and regions
# ============================================================================

class Mesh:
    """Cells between the TopMetal1 and TopMetal2 straps of one net."""

    def __init__(self, layout, net):
        core = layout.core
        self.columns = self._bounds([x for x, _ in layout.straps(net, "TopMetal1", True)], core[0], core[2])
        self.rows = self._bounds([y for y, _ in layout.straps(net, "TopMetal2", False)], core[1], core[3])

    @staticmethod
    def _bounds(positions, low, high):
        inner = [position for position in positions if low < position < high]
        if len(inner) < 2:
            count = max(1, round((high - low) / FALLBACK_PITCH_UM))
            inner = [low + (high - low) * index / count for index in range(1, count)]
        return [low, *inner, high]

    def cell(self, x, y):
        return (min(max(bisect.bisect_right(self.columns, x) - 1, 0), len(self.columns) - 2),
                min(max(bisect.bisect_right(self.rows, y) - 1, 0), len(self.rows) - 2))

    def box(self, cells):
        columns = [column for column, _ in cells]
        rows = [row for _, row in cells]
        return (self.columns[min(columns)], self.rows[min(rows)], self.columns[max(columns) + 1], self.rows[max(rows) + 1])


def regions_of(drops, mesh, core):
    """Regions of one rail, worst first: (worst node, cells, threshold)."""
    worst = {}
    for node in drops:
        _, _, x, y = node
        if not inside(x, y, core):
            continue
        key = mesh.cell(x, y)
        if key not in worst or node > worst[key]:
            worst[key] = node
    peak = max(worst.values())[0]
    threshold = THRESHOLD_SHARE * peak
    hot = {key for key, node in worst.items() if node[0] >= threshold and node[0] > 0}
    regions = []
    seen = set()
    for start in sorted(hot):
        if start in seen:
            continue
        seen.add(start)
        stack, cells = [start], []
        while stack:
            column, row = stack.pop()
            cells.append((column, row))
            for step in ((dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                neighbour = (column + step[0], row + step[1])
                if neighbour in hot and neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        regions.append((max(worst[cell] for cell in cells), set(cells)))
    regions.sort(key=lambda region: region[0], reverse=True)
    return regions, threshold


# ============================================================================
# Causes
# ============================================================================

def unit_of(name, master):
    """Top-level module of u_core, clock tree, pads or flow buffers."""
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


def short_macro(name):
    """u_core.u_line_memory.g_sram[6].u_sram.u_macro as line_memory g_sram[6]."""
    parts = [part for part in name.split(".") if part not in ("u_core", "u_macro", "u_sram")]
    return " ".join(part[2:] if part.startswith("u_") else part for part in parts)


def pitch_text(layer, straps, usual=()):
    """Width and pitch of the straps, or of the usual straps where the region holds too few."""
    if len(straps) < 2:
        straps = usual
    if len(straps) < 2:
        return f"no {layer} straps"
    pitch = statistics.median(b - a for (a, _), (b, _) in zip(straps, straps[1:]))
    width = statistics.median(width for _, width in straps)
    return f"{layer} {width:g} um every {pitch:.1f} um"


class Judge:
    """Reads the likely causes of a region from the grid under it."""

    def __init__(self, layout, power, vias):
        self.layout = layout
        self.power = power
        self.vias = vias
        self.core_straps = {}

    def edge_drop(self, drops):
        core = self.layout.core
        edge = sorted(drop for drop, _, x, y in drops
                      if inside(x, y, core) and min(x - core[0], y - core[1], core[2] - x, core[3] - y) < EDGE_BAND_UM)
        return edge[len(edge) // 2] if edge else 0.0

    def unjoined_pads(self, net):
        """Supply pads of the net with no wire of it reaching past the rings to the pad."""
        layout = self.layout
        die, core = layout.die, layout.core
        rings = [box for wires in layout.wires.values() for _, shape, _, box in wires if shape == "RING"]
        if rings:
            outer = (min(box[0] for box in rings), min(box[1] for box in rings),
                     max(box[2] for box in rings), max(box[3] for box in rings))
        else:
            outer = (core[0] - EDGE_BAND_UM, core[1] - EDGE_BAND_UM, core[2] + EDGE_BAND_UM, core[3] + EDGE_BAND_UM)
        found = []
        for name, (x, y) in layout.pads.get(net, ()):
            distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
            side = min(distances, key=distances.get)
            if side in ("south", "north"):
                low, high = x - JOIN_REACH_UM, x + PAD_WIDTH_UM + JOIN_REACH_UM
                reach = (low, die[1], high, outer[1]) if side == "south" else (low, outer[3], high, die[3])
            else:
                low, high = y - JOIN_REACH_UM, y + PAD_WIDTH_UM + JOIN_REACH_UM
                reach = (die[0], low, outer[0], high) if side == "west" else (outer[2], low, die[2], high)
            joined = any(layer in MESH_LAYERS and shape != "RING" and overlaps(box, reach)
                         for layer, shape, _, box in layout.wires.get(net, ()))
            if not joined:
                found.append(f"{name.split('.')[0]} ({side})")
        return found

    def ring_width(self, net):
        widths = [width for layer, shape, width, _ in self.layout.wires.get(net, ()) if shape == "RING"]
        return max(widths) if widths else None

    def power_under(self, box):
        """Power by unit of the cells placed in the box, and of the macros in the share of their area in it."""
        by_unit = {}
        macro_boxes = dict(self.layout.macros)
        for name, (master, x, y) in self.layout.cells.items():
            if name in macro_boxes:
                macro = macro_boxes[name]
                width = min(box[2], macro[2]) - max(box[0], macro[0])
                height = min(box[3], macro[3]) - max(box[1], macro[1])
                if width <= 0 or height <= 0:
                    continue
                share = width * height / ((macro[2] - macro[0]) * (macro[3] - macro[1]))
            elif inside(x, y, box):
                share = 1.0
            else:
                continue
            unit = unit_of(name, master)
            by_unit[unit] = by_unit.get(unit, 0.0) + share * self.power.get(name, 0.0)
        return by_unit

    def straps_over(self, net, layer, vertical, box):
        low, high = (box[0], box[2]) if vertical else (box[1], box[3])
        start, end = (box[1], box[3]) if vertical else (box[0], box[2])
        found = []
        for wire_layer, shape, width, wire in self.layout.wires.get(net, ()):
            if wire_layer != layer or shape == "RING":
                continue
            position = ((wire[0] + wire[2]) if vertical else (wire[1] + wire[3])) / 2
            along = (wire[1], wire[3]) if vertical else (wire[0], wire[2])
            if low <= position <= high and along[0] < end and along[1] > start and \
                    (along[1] - along[0]) > ((wire[2] - wire[0]) if vertical else (wire[3] - wire[1])):
                found.append((position, width))
        return sorted(set(found))

    def causes(self, net, node, box, drop, edge, by_unit, unjoined):
        causes = []
        _, instance, x, y = node
        if edge >= PAD_SHARE * drop:
            text = f"pad feed and ring, {1e3 * edge:.2f} mV of it at the core edge"
            if unjoined:
                text += f" ({len(unjoined)} pads without a ring join)"
            causes.append(text)

        macro = next((name for name, macro_box in self.layout.macros
                      if name == instance or inside(x, y, macro_box)), None)
        if macro:
            macro_box = dict(self.layout.macros)[macro]
            straps = self.straps_over(net, MACRO_LAYER, True, macro_box) or \
                self.straps_over(net, MACRO_LAYER, False, macro_box)
            causes.append(f"SRAM supply joins of {short_macro(macro)} ({pitch_text(MACRO_LAYER, straps)} over it)")

        local = sum(by_unit.values())
        clock = by_unit.get("clock tree", 0.0)
        buffers = sum(1 for name, (master, cx, cy) in self.layout.cells.items()
                      if inside(cx, cy, box) and unit_of(name, master) == "clock tree")
        if local > 0 and clock >= CLOCK_SHARE * local and buffers >= CLOCK_MIN_BUFFERS:
            causes.append(f"clock buffer cluster: {buffers} buffers, {100 * clock / local:.0f}% of the power under it")

        vertical = self.straps_over(net, "TopMetal1", True, box)
        horizontal = self.straps_over(net, "TopMetal2", False, box)
        usual = {layer: self.core_straps.setdefault((net, layer), self.layout.straps(net, layer, layer == "TopMetal1"))
                 for layer in MESH_LAYERS}
        mesh = f"mesh adds {1e3 * max(drop - edge, 0.0):.2f} mV over " \
               f"{pitch_text('TopMetal1', vertical, usual['TopMetal1'])}, {pitch_text('TopMetal2', horizontal, usual['TopMetal2'])}"
        for layer, straps in (("TopMetal1", vertical), ("TopMetal2", horizontal)):
            if len(usual[layer]) > 2 and len(straps) > 1:
                core_pitch = statistics.median(b - a for (a, _), (b, _) in zip(usual[layer], usual[layer][1:]))
                widest = max(b - a for (a, _), (b, _) in zip(straps, straps[1:]))
                if widest > GAP_FACTOR * core_pitch:
                    mesh += f", {layer} gap of {widest:.0f} um"
        crossings = len(vertical) * len(horizontal)
        if crossings:
            placed = sum(1 for via, vx, vy in self.layout.vias.get(net, ())
                         if inside(vx, vy, box) and {"TopMetal1", "TopMetal2"} <= self.layout.via_layers.get(via, set()))
            if placed < VIA_COVER * crossings:
                mesh += f", TopVia2 at only {placed} of {crossings} crossings"
        causes.append(mesh)

        heaviest = max(((amperes, first, second) for first, second, vx, vy, amperes in self.vias.get(net, ())
                        if inside(vx, vy, box)), default=None)
        if heaviest:
            causes.append(f"heaviest via {heaviest[1]} to {heaviest[2]}, {1e3 * heaviest[0]:.2f} mA")
        return causes


# ============================================================================
# Report
# ============================================================================

def analyse(run, earlier, layout, judge, supply, limit_pct, most):
    rails = []
    drops_by_net = rail_drops(run, supply, layout.use)
    earlier_by_net = rail_drops(earlier, supply, layout.use) if earlier else {}
    macros = {name for name, _ in layout.macros}
    for net, drops in drops_by_net.items():
        drops = [node for node in drops if judge.power.get(node[1], 0.0) > 0 or node[1] in macros]
        if not drops:
            raise InputError(f"{run / 'ir' / (net + '.voltage.csv')}: no node of an instance that draws power")
        mesh = Mesh(layout, net)
        regions, threshold = regions_of(drops, mesh, layout.core)
        edge = judge.edge_drop(drops)
        before = earlier_by_net.get(net)
        if earlier and before is None:
            raise InputError(f"{earlier / 'ir'}: no {net}.voltage.csv")
        if before:
            before = [node for node in before if judge.power.get(node[1], 0.0) > 0 or node[1] in macros]
        unjoined = judge.unjoined_pads(net)
        before_cells = {}
        for drop, _, x, y in before or ():
            if inside(x, y, layout.core):
                key = mesh.cell(x, y)
                before_cells[key] = max(before_cells.get(key, 0.0), drop)
        rows = []
        for node, cells in regions[:most]:
            box = mesh.box(cells)
            by_unit = judge.power_under(box)
            earlier_drop = max((before_cells.get(cell, 0.0) for cell in cells), default=0.0) if before else None
            rows.append({"node": node, "box": box, "cells": len(cells), "earlier": earlier_drop, "power": by_unit,
                         "causes": judge.causes(net, node, box, node[0], edge, by_unit, unjoined)})
        worst = max(drops)
        rails.append({"net": net, "worst": worst, "threshold": threshold, "edge": edge, "regions": len(regions),
                      "unjoined": unjoined, "ring": judge.ring_width(net),
                      "rows": rows, "earlier": max(before)[0] if before else None,
                      "earlier_edge": judge.edge_drop(before) if before else None,
                      "failed": 100 * worst[0] / supply > limit_pct})
    return rails


def power_text(by_unit):
    units = sorted(((watts, unit) for unit, watts in by_unit.items() if watts > 0 and unit != "clock tree"), reverse=True)
    parts = [f"{unit} {1e3 * watts:.2f}" for watts, unit in units[:3]]
    if len(units) > 3:
        parts.append(f"others {1e3 * sum(watts for watts, _ in units[3:]):.2f}")
    parts.append(f"clock tree {1e3 * by_unit.get('clock tree', 0.0):.2f}")
    return ", ".join(parts)


def write_rst(rails, run, earlier, supply, limit_pct, command):
    limit_mv = supply * limit_pct * 10
    with_earlier = earlier is not None
    lines = [
        f".. Generated by scripts/ir_hotspots.py (make ir-hotspots), do not edit.",
        f"   Command: {command}, with the SRAM LEF files",
        "",
        "IR Hot Spots",
        "============",
        "",
        f"The static IR drop of sign-off run ``{run}`` is grouped below into regions, against the limit of",
        f"{limit_pct:g}% of {supply:g} V ({limit_mv:.1f} mV).",
    ]
    if with_earlier:
        lines += [f"Earlier figures are those of run ``{earlier}`` over the same regions."]
    lines += [
        "",
        "The worst drop of each rail and its drop at the core edge (median over the nodes within "
        f"{EDGE_BAND_UM:g} um of it) are listed below, with the supply pads that no wire of the rail joins to the "
        f"ring within {JOIN_REACH_UM:g} um of the pad.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Worst drop (mV)",
        "     - Of supply (%)",
        "     - Worst place (um)",
        "     - Core edge (mV)",
    ]
    if with_earlier:
        lines += ["     - Earlier worst (mV)", "     - Earlier core edge (mV)"]
    lines += ["     - Ring (um)", "     - Pads without a ring join", "     - Threshold (mV)", "     - Regions", "     - Result"]
    for rail in rails:
        drop, _, x, y = rail["worst"]
        lines += [f"   * - {rail['net']}", f"     - {1e3 * drop:.2f}", f"     - {100 * drop / supply:.3f}",
                  f"     - ({x:.1f}, {y:.1f})", f"     - {1e3 * rail['edge']:.2f}"]
        if with_earlier:
            lines += [f"     - {1e3 * rail['earlier']:.2f}", f"     - {1e3 * rail['earlier_edge']:.2f}"]
        ring = f"{rail['ring']:g}" if rail["ring"] else "none"
        lines += [f"     - {ring}", f"     - {', '.join(rail['unjoined']) or 'none'}",
                  f"     - {1e3 * rail['threshold']:.2f}", f"     - {rail['regions']}",
                  f"     - {'FAIL' if rail['failed'] else 'pass'}"]
    lines += [
        "",
        "A region joins the cells of the TopMetal1/TopMetal2 mesh whose worst node drops at least "
        f"{100 * THRESHOLD_SHARE:.0f}% of the rail's worst drop, with cells that touch at a side or a corner merged. "
        "Each region is placed at its worst node. Power under a region is given in mW by top-level unit "
        "of u_core, with the clock tree (buffers and gates) apart, and the causes are read from the grid under it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Place (um)",
        "     - Extent (um)",
        "     - Cells",
        "     - Drop (mV)",
    ]
    if with_earlier:
        lines += ["     - Earlier drop (mV)"]
    lines += ["     - Power under it (mW)", "     - Causes"]
    for rail in rails:
        for row in rail["rows"]:
            drop, _, x, y = row["node"]
            box = row["box"]
            lines += [f"   * - {rail['net']}", f"     - ({x:.1f}, {y:.1f})",
                      f"     - {box[0]:.0f} to {box[2]:.0f} x {box[1]:.0f} to {box[3]:.0f}",
                      f"     - {row['cells']}", f"     - {1e3 * drop:.2f}"]
            if with_earlier:
                lines += [f"     - {1e3 * row['earlier']:.2f}"]
            lines += [f"     - {power_text(row['power'])}", f"     - {'; '.join(row['causes'])}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Groups the IR drop of a sign-off run into regions with their causes.")
    parser.add_argument("--run", required=True, help="sign-off or power-comparison run folder holding ir/ and power/")
    parser.add_argument("--earlier", help="an earlier run folder, for the drop of each region before")
    parser.add_argument("--def", dest="def_file", help="the layout that the run judged (default: RUN/layout/final.def)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--most", type=int, default=12, help="regions listed per rail")
    parser.add_argument("--output", help="reStructuredText file to write")
    args = parser.parse_args()

    run = Path(args.run)
    earlier = Path(args.earlier) if args.earlier else None
    # The macro LEF files are left out of the command shown, which is long enough
    shown = [word for word in sys.argv[1:] if not word.endswith(".lef") and word != "--lef"]
    command = "python3 scripts/ir_hotspots.py " + " ".join(shlex.quote(word) for word in shown)
    try:
        layout = Layout(Path(args.def_file) if args.def_file else run / "layout" / "final.def", read_lef_sizes(args.lef))
        power = read_instance_power(run / "power" / "instances.tsv")
        vias = {}
        for path in sorted((run / "ir").glob("*.voltage.csv")):
            net = path.name[:-len(".voltage.csv")]
            vias[net] = read_vias(path.with_name(f"{net}.current.csv"))
        rails = analyse(run, earlier, layout, Judge(layout, power, vias), args.supply, args.limit_pct, args.most)
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    text = write_rst(rails, run, earlier, args.supply, args.limit_pct, command)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
    else:
        print(text, end="")
    for rail in rails:
        drop = rail["worst"][0]
        verdict = "FAIL" if rail["failed"] else "PASS"
        print(f"{verdict} {rail['net']} worst drop {1e3 * drop:.2f} mV, {100 * drop / args.supply:.3f}% "
              f"(limit {args.limit_pct:g}%), {rail['regions']} regions")
    sys.exit(1 if any(rail["failed"] for rail in rails) else 0)


if __name__ == "__main__":
    main()
