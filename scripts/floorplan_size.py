#!/usr/bin/env python3
# ============================================================================
# floorplan_size.py  --  die and core size from the netlist
# ============================================================================

import argparse
import collections
import math
import re
import sys
from pathlib import Path

from flowsettings import read_lef_sizes, read_settings

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PAD_WIDTH = 80.0
CORNER_SIZE = 180.0

# Flops are counted at the size of their scan twin, which the scan swap
# puts in after the floorplan.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def cell_counts(netlist):
    """Instances of each master in a flat structural netlist."""
    counts = collections.Counter()
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+(\\\S+|[\w.\[\]$/]+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            counts[match.group(1)] += 1
    return counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="Tcl file of the numbers, for the floorplan stage")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    counts = cell_counts(args.netlist)

    macro_masters = {settings["line_sram_master"], settings["coef_sram_master"]}
    cell_area = macro_area = 0.0
    missing = []
    for master, count in counts.items():
        if master.startswith("sg13g2_IOPad"):
            continue
        name = SCAN_TWINS.get(master, master)
        if name not in sizes:
            missing.append(master)
            continue
        area = sizes[name][0] * sizes[name][1] * count
        if master in macro_masters:
            macro_area += area
        else:
            cell_area += area
    if missing:
        sys.exit(f"floorplan_size: no LEF size for {', '.join(sorted(missing))}")

    # Core from utilization, square
    utilization = float(settings["core_utilization"])
    core_side = math.sqrt((cell_area + macro_area) / utilization)

    # Ring from the die edge to the core: seal ring, bond pads, pads, core ring
    edge = float(settings["sealring_offset"]) + float(settings["bondpad_size"])
    inset = edge + float(settings["pad_depth"]) + float(settings["core_margin"])

    # Pad-limited die: the fullest side, its corners and the ring outside them
    most_pads = max(len(settings[f"pads_{side}"]) for side in ("north", "east", "south", "west"))
    pad_side = most_pads * PAD_WIDTH + 2 * CORNER_SIZE + 2 * edge

    die = math.ceil(max(core_side + 2 * inset + SITE_WIDTH + ROW_HEIGHT, pad_side))
    core_x0 = snap_up(inset, SITE_WIDTH)
    core_y0 = snap_up(inset, ROW_HEIGHT)
    core_x1 = core_x0 + snap_down(die - inset - core_x0, SITE_WIDTH)
    core_y1 = core_y0 + snap_down(die - inset - core_y0, ROW_HEIGHT)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    numbers = {
        "die_size": die,
        "core_x0": round(core_x0, 3),
        "core_y0": round(core_y0, 3),
        "core_x1": round(core_x1, 3),
        "core_y1": round(core_y1, 3),
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "core_side_needed": round(core_side, 1),
        "pad_limited_side": round(pad_side, 1),
        "planned_utilization": round((cell_area + macro_area) / core_area, 4),
    }
    lines = [f"set {name:<20} {value}" for name, value in numbers.items()]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
