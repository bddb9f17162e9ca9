#!/usr/bin/env python3
# ============================================================================
# check_tm2_space.py  --  the PDK's TopMetal2 rule TM2.bR on a GDS
# ============================================================================
#
# TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel run of
# more than 50.0 um, the space is at least 5.0 um (inductor regions aside).
# The values are read from the PDK's rule table at run time.
#
# The PDK's KLayout deck checks the rule as the separation of all TopMetal2
# from its wide parts. With KLayout's shielding on, the drawn copy of a wide
# line hides it from its neighbour, so the deck here reports no marker where
# two wide lines face each other. This check measures the same separation
# with shielding off.
#
#   check_tm2_space.py check --gds GDS --top CELL --rules JSON --report FILE
#       exit 0: no marker; 1: markers, listed in the report; 2: could not run
#   check_tm2_space.py cases --out DIR
#       writes small layouts that the check must pass or fail (make test-tm2-space)

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)


def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_rule(path):
    try:
        rules = json.loads(Path(path).read_text())["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError, TypeError) as problem:
        stop(f"the rule table {path} gives no TM2_bR, TM2_bR_w and TM2_bR_cr: {problem}")


def markers(layout, cell, space, width, run):
    """Edge pairs closer than space between TopMetal2 and its parts wider than width, over more than run."""
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    metal.merge()
    inductor = db.Region(cell.begin_shapes_rec(layout.layer(*IND)))
    half = round(width / 2 / dbu)
    wide = (metal - inductor).sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                   round(run / dbu) + 1, None, False)
    seen = {}
    for pair in pairs.each():
        box = pair.bbox()
        seen[(box.left, box.bottom, box.right, box.top)] = pair
    return metal, [seen[key] for key in sorted(seen)]


def check(args):
    space, width, run = read_rule(args.rules)
    if not Path(args.gds).is_file():
        stop(f"no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        stop(f"{args.gds} has no cell {args.top}")
    metal, found = markers(layout, cell, space, width, run)
    if metal.is_empty():
        stop(f"{args.top} in {args.gds} has no TopMetal2 shape on {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    lines = [f"TM2.bR on {args.gds}, cell {args.top}: space {space} um beside TopMetal2 wider than "
             f"{width} um over a run of more than {run} um",
             f"TopMetal2 polygons: {metal.count()}",
             f"markers: {len(found)}"]
    for pair in found:
        center = pair.bbox().to_dtype(layout.dbu).center()
        first, second = pair.first.to_dtype(layout.dbu), pair.second.to_dtype(layout.dbu)
        gap = pair.distance() * layout.dbu
        lines.append(f"  ({center.x:.2f}, {center.y:.2f}) space {gap:.2f} um, edges {first} / {second}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    if found:
        print(f"FAIL TM2.bR: {len(found)} markers")
        return 1
    print("PASS TM2.bR: no marker")
    return 0


# Each case: name, expected markers, and boxes in um on TopMetal2
CASES = [
    ("wide_3um_apart", 1, [(0, 0, 200, 13), (0, 16, 200, 29)]),
    ("wide_beside_narrow_4um_apart", 1, [(0, 0, 200, 13), (0, 17, 200, 19)]),
    ("wide_5um_apart", 0, [(0, 0, 200, 13), (0, 18, 200, 31)]),
    ("wide_3um_apart_40um_run", 0, [(0, 0, 40, 13), (0, 16, 40, 29)]),
    ("narrow_3um_apart", 0, [(0, 0, 200, 4), (0, 7, 200, 11)]),
]


def cases(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, expected, boxes in CASES:
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("tm2_case")
        layer = layout.layer(*TOPMETAL2)
        for box in boxes:
            cell.shapes(layer).insert(db.DBox(*box))
        layout.write(str(out / f"{name}.gds"))
        print(f"{name} {expected}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--rules", required=True)
    run.add_argument("--report")
    made = commands.add_parser("cases")
    made.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else cases(args)


if __name__ == "__main__":
    sys.exit(main())
