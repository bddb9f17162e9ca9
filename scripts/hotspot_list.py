#!/usr/bin/env python3
# ============================================================================
# hotspot_list.py  --  hand-off list of IR hot spots and fixes
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from ir_hotspots import (InputError, Judge, Layout, inside, rail_drops, read_instance_power, read_lef_sizes,
                         unit_of)

SUPPLY = 1.2
LIMIT_PCT = 1.6


# ============================================================================
# Region lists
# ============================================================================

def list_tables(path):
    """Rows of every list-table of a region list, as dictionaries by header."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    tables = []
    for block in re.split(r"^\.\. list-table::.*$", path.read_text(), flags=re.M)[1:]:
        rows = []
        for chunk in re.split(r"^   \* - ", block, flags=re.M)[1:]:
            cells = [cell.strip() for cell in re.split(r"^     - ", chunk.split("\n\n")[0], flags=re.M)]
            rows.append(" ".join(cell.split()) for cell in cells)
        rows = [list(row) for row in rows]
        if len(rows) < 2:
            raise InputError(f"{path}: a list-table without rows")
        header = rows[0]
        for row in rows[1:]:
            if len(row) != len(header):
                raise InputError(f"{path}: a row of {len(row)} cells under {len(header)} headers: {row[:2]}")
        tables.append([dict(zip(header, row)) for row in rows[1:]])
    if len(tables) != 2:
        raise InputError(f"{path}: expected a rail table and a region table, found {len(tables)} tables")
    return tables


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: {what} is not a number: {text}") from None


def extent_box(text, path):
    match = re.fullmatch(r"(-?[\d.]+) to (-?[\d.]+) x (-?[\d.]+) to (-?[\d.]+)", text)
    if not match:
        raise InputError(f"{path}: not an extent: {text}")
    x0, x1, y0, y1 = (float(value) for value in match.groups())
    return (x0, y0, x1, y1)


def strap_width(causes, layer):
    match = re.search(rf"{layer} ([\d.]+) um every", causes)
    return float(match[1]) if match else None


def read_regions(paths):
    """Regions before the fixes, by rail and extent, with the earliest drop."""
    rails, edges, regions = {}, {}, {}
    for path in paths:
        rail_table, region_table = list_tables(path)
        earlier = "Earlier drop (mV)" in region_table[0]
        for row in rail_table:
            if earlier:
                edges[row["Rail"]] = number(row["Earlier core edge (mV)"], path, "earlier core edge")
            else:
                rails[row["Rail"]] = {"edge": number(row["Core edge (mV)"], path, "core edge"),
                                      "ring": number(row["Ring (um)"], path, "ring"),
                                      "unjoined": [] if row["Pads without a ring join"] == "none"
                                      else [pad.split()[0] for pad in row["Pads without a ring join"].split(", ")]}
        for row in region_table:
            box = extent_box(row["Extent (um)"], path)
            key = (row["Rail"], box)
            drop = number(row["Earlier drop (mV)" if earlier else "Drop (mV)"], path, "drop")
            entry = regions.setdefault(key, {"rail": row["Rail"], "box": box, "place": row["Place (um)"],
                                             "drop": drop, "lists": [], "causes": row["Causes"],
                                             "own_causes": not earlier})
            entry["lists"].append(path.stem)
            if not earlier and not entry["own_causes"]:
                entry["causes"], entry["own_causes"] = row["Causes"], True
    if not rails:
        raise InputError("no list gives the rails before the fixes (a list without earlier figures)")
    return rails, edges, sorted(regions.values(), key=lambda entry: (entry["rail"], -entry["drop"]))


# ============================================================================
# Causes and fixes
# ============================================================================

def cause_text(region, rail):
    causes = region["causes"]
    parts = [f"pad feed, {rail['edge']:.2f} mV at the core edge"]
    if rail["unjoined"]:
        parts[0] += f", {len(rail['unjoined'])} pads without a ring join"
    sram = re.search(r"SRAM supply joins of ([^(;]+?) \(", causes)
    if sram:
        parts.append(f"SRAM supply joins of {sram[1]}")
    cluster = re.search(r"clock buffer cluster: (\d+) buffers, (\d+)%", causes)
    if cluster:
        parts.append(f"clock buffer cluster ({cluster[1]} buffers, {cluster[2]}% of the power)")
    mesh = re.search(r"mesh adds ([\d.]+) mV", causes)
    if mesh and region["own_causes"]:
        parts.append(f"mesh, {mesh[1]} mV")
    return parts


def fix_text(region, rail, layout, judge, before_mesh):
    net, box = region["rail"], region["box"]
    fixes = []
    joined = [pad for pad in rail["unjoined"] if pad not in {name.split()[0] for name in judge.unjoined_pads(net)}]
    if joined:
        fixes.append(f"supply pad join ({', '.join(joined)})")
    ring = judge.ring_width(net)
    if ring and ring != rail["ring"]:
        fixes.append(f"ring {rail['ring']:g} to {ring:g} um")
    for layer, vertical in (("TopMetal1", True), ("TopMetal2", False)):
        before = strap_width(region["causes"], layer) if region["own_causes"] else None
        before = before if before is not None else before_mesh.get((net, layer))
        straps = judge.straps_over(net, layer, vertical, box) or \
            [strap for strap in layout.straps(net, layer, vertical)]
        widths = sorted({width for _, width in straps})
        if before is not None and widths and before not in widths:
            fixes.append(f"{layer} straps {before:g} to {'/'.join(f'{width:g}' for width in widths)} um")
    cluster = re.search(r"clock buffer cluster: (\d+) buffers", region["causes"])
    if cluster:
        after = sum(1 for name, (master, x, y) in layout.cells.items()
                    if inside(x, y, box) and unit_of(name, master) == "clock tree")
        fixes.append(f"none for the clock cells ({cluster[1]} before, {after} after)")
    return fixes or ["none"]


def drops_over(drops_by_net, every_node, net, box):
    """Worst drop of a cell that draws power in the box, else of any node in it."""
    for nodes in (drops_by_net[net], every_node[net]):
        values = [drop for drop, _, x, y in nodes if inside(x, y, box)]
        if values:
            return 1e3 * max(values)
    return None


def after_drops(run, layout, power):
    macros = {name for name, _ in layout.macros}
    every_node = rail_drops(run, SUPPLY, layout.use)
    drawing = {net: [node for node in nodes if power.get(node[1], 0.0) > 0 or node[1] in macros]
               for net, nodes in every_node.items()}
    return drawing, every_node


# ============================================================================
# Document
# ============================================================================

def table(lines, headers, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([headers, *rows]):
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}")
    lines.append("")


def hotspot_rows(regions, rails, drops, layout, judge, before_mesh, prefix):
    rows = []
    counters = {}
    for region in regions:
        net = region["rail"]
        counters[net] = counters.get(net, 0) + 1
        after = drops_over(*drops, net, region["box"])
        box = region["box"]
        by_unit = judge.power_under(box)
        clock_cells = sum(1 for name, (master, x, y) in layout.cells.items()
                          if inside(x, y, box) and unit_of(name, master) == "clock tree")
        clock_mw = 1e3 * by_unit.get("clock tree", 0.0)
        total_mw = 1e3 * sum(by_unit.values())
        rows.append([f"{prefix}{net}-{counters[net]}", region["place"],
                     f"{box[0]:.0f} to {box[2]:.0f} x {box[1]:.0f} to {box[3]:.0f}",
                     "; ".join(cause_text(region, rails[net])),
                     "; ".join(fix_text(region, rails[net], layout, judge, before_mesh)),
                     f"{region['drop']:.2f}", "-" if after is None else f"{after:.2f}",
                     "no node" if after is None else ("pass" if after <= SUPPLY * LIMIT_PCT * 10 else "FAIL"),
                     f"{clock_cells}, {clock_mw:.2f} of {total_mw:.2f}"])
    return rows


def mesh_before(paths):
    """TopMetal widths of the grid before the fixes, from lists that read it."""
    found = {}
    for path in paths:
        _, region_table = list_tables(path)
        if "Earlier drop (mV)" in region_table[0]:
            continue
        for row in region_table:
            for layer in ("TopMetal1", "TopMetal2"):
                width = strap_width(row["Causes"], layer)
                if width is not None:
                    found.setdefault((row["Rail"], layer), width)
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off list of IR hot spots with their fixes.")
    parser.add_argument("--before", nargs="+", required=True, help="region lists of the virus before the fixes")
    parser.add_argument("--busy-before", nargs="*", default=[], help="region lists of busy1440 before the fixes")
    parser.add_argument("--run", required=True, help="sign-off run of the virus on the fixed layout")
    parser.add_argument("--busy-run", help="power-comparison run of busy1440 on the same layout")
    parser.add_argument("--def", dest="def_file", help="the fixed layout (default: RUN/layout/final.def)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--before-name", required=True, help="run number and commit before the fixes")
    parser.add_argument("--after-name", required=True, help="run number and commit of the fixed layout")
    parser.add_argument("--fix-name", required=True, help="run number and commit that brought the grid fixes")
    parser.add_argument("--clock-trial", help="reStructuredText paragraphs on the clock-buffer spreading trial")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(Path(args.def_file) if args.def_file else Path(args.run) / "layout" / "final.def",
                        read_lef_sizes(args.lef))
        before_paths = [Path(path) for path in args.before]
        rails, _, regions = read_regions(before_paths)
        power = read_instance_power(Path(args.run) / "power" / "instances.tsv")
        drops = after_drops(Path(args.run), layout, power)
        judge = Judge(layout, power, {})
        before_mesh = mesh_before(before_paths)
        virus_rows = hotspot_rows(regions, rails, drops, layout, judge, before_mesh, "V-")
        busy_rows = []
        if args.busy_before:
            if not args.busy_run:
                raise InputError("--busy-before needs --busy-run")
            busy_paths = [Path(path) for path in args.busy_before]
            _, busy_edges, busy_regions = read_regions(busy_paths + before_paths[:1])
            busy_regions = [region for region in busy_regions
                            if any(path.stem in region["lists"] for path in busy_paths)]
            busy_rails = {net: dict(rail, edge=busy_edges.get(net, rail["edge"])) for net, rail in rails.items()}
            busy_power = read_instance_power(Path(args.busy_run) / "power" / "instances.tsv")
            busy_drops = after_drops(Path(args.busy_run), layout, busy_power)
            busy_rows = hotspot_rows(busy_regions, busy_rails, busy_drops, layout, judge, before_mesh, "B-")
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    limit_mv = SUPPLY * LIMIT_PCT * 10
    headers = ["Hot spot", "Worst place (um)", "Extent (um)", "Cause", "Fix applied",
               f"Drop, {args.before_name} (mV)", f"Drop, {args.after_name} (mV)", "Result",
               "Clock cells, clock and total power after (mW)"]
    summary = []
    for label, rows in (("virus", virus_rows), ("busy1440", busy_rows)):
        for net in sorted({row[0].split("-")[1] for row in rows}):
            own = [row for row in rows if row[0].split("-")[1] == net]
            after = [float(row[6]) for row in own if row[6] != "-"]
            summary.append([label, net, str(len(own)), f"{max(float(row[5]) for row in own):.2f}",
                            f"{max(after):.2f}" if after else "-",
                            "pass" if after and max(after) <= limit_mv else "FAIL"])
    lines = [
        ".. Generated by scripts/hotspot_list.py (make hotspot-list), do not edit.",
        "",
        "Admiral-SCL IR Hot Spots and Fixes",
        "==================================",
        "",
        "1. Summary",
        "----------",
        "",
        f"The hot spots are the IR-drop regions of the layout of {args.before_name}, before the grid fixes "
        f"of {args.fix_name}. A region joins the cells of the TopMetal1/TopMetal2 mesh whose worst node "
        f"dropped at least 85% of the rail's worst drop. The drop after the fixes is the worst node within "
        f"the same extent in {args.after_name}, taken over the cells that draw power and the SRAMs, or over "
        f"every cell where none draws power. The limit is {LIMIT_PCT:g}% of {SUPPLY:g} V ({limit_mv:.1f} mV) "
        f"at the workload's own power.",
        "",
        "The worst drop over the hot spots of each workload and rail is given below.",
        "",
    ]
    table(lines, ["Workload", "Rail", "Hot spots", f"Before, {args.before_name} (mV)",
                  f"After, {args.after_name} (mV)", "Result"], summary)
    lines += [
        "2. Hot Spots of the Power Virus",
        "-------------------------------",
        "",
        "Each hot spot of the virus is listed below with its cause and the fix applied to it.",
        "",
    ]
    table(lines, headers, virus_rows)
    section = 3
    if busy_rows:
        lines += [
            "3. Hot Spots of the Busiest Legal Mode",
            "--------------------------------------",
            "",
            "The busy1440 workload draws more power than the virus. Its regions are listed below in the same "
            "form, with the drop of the power comparison's busy1440 run after the fixes.",
            "",
        ]
        table(lines, headers, busy_rows)
        section = 4
    fixes = []
    for net, rail in sorted(rails.items()):
        joined = [pad for pad in rail["unjoined"]
                  if pad not in {name.split()[0] for name in judge.unjoined_pads(net)}]
        if joined:
            fixes.append([net, "supply pad join", f"{len(joined)} pads without a join", "joined",
                          ", ".join(joined)])
        ring = judge.ring_width(net)
        if ring and ring != rail["ring"]:
            fixes.append([net, "ring width", f"{rail['ring']:g} um", f"{ring:g} um", "whole ring"])
        for layer, vertical in (("TopMetal1", True), ("TopMetal2", False)):
            before = before_mesh.get((net, layer))
            widths = sorted({width for _, width in layout.straps(net, layer, vertical)})
            if before is not None and widths and before not in widths:
                fixes.append([net, f"{layer} strap width", f"{before:g} um",
                              "/".join(f"{width:g}" for width in widths) + " um", "whole core"])
    title = f"{section}. Fixes"
    lines += [
        title,
        "-" * len(title),
        "",
        f"The grid fixes are listed below, from the grid that the lists of {args.before_name} read to the "
        f"layout of {args.after_name}. Strap widths are those of the straps that span the core.",
        "",
    ]
    table(lines, ["Rail", "Fix", "Before", "After", "Where"], fixes or [["-", "none", "-", "-", "-"]])
    lines += [
        "The supply pad joins connect each core supply pad to its ring, VDD on TopMetal2 and VSS on "
        "TopMetal1 across the VDD ring on the north and south sides, and on TopMetal2 with TopVia2 arrays on "
        "the east and west sides. A join places a via only where no grid via stands.",
        "",
    ]
    lines += [f"Clock buffers are not spread in {args.after_name}.", ""]
    if args.clock_trial:
        lines += Path(args.clock_trial).read_text().rstrip("\n").splitlines() + [""]

    text = "\n".join(lines)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    failed = sum(1 for row in virus_rows + busy_rows if row[7] != "pass")
    print(f"{len(virus_rows)} virus and {len(busy_rows)} busy1440 hot spots, {failed} over the limit "
          "or without a node after the fixes")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
