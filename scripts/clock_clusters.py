#!/usr/bin/env python3
# ============================================================================
# clock_clusters.py  --  clock cells and their drop by mesh cell
# ============================================================================

import argparse
import re
import shlex
import sys
from pathlib import Path

from ir_hotspots import InputError, Layout, Mesh, inside, overlaps, read_instance_power, read_lef_sizes, unit_of

# A mesh cell is a cluster when it holds more than CLUSTER_CELLS clock cells
# or they draw more than CLUSTER_MW
CLUSTER_CELLS = 8
CLUSTER_MW = 0.1

CLOCK_OUTPUTS = {"X", "Y", "GCLK"}
REGISTER_CLOCK = "CLK"
FILTERS = ("vertical_filter", "horizontal_filter")
FILTER_SHARE = 0.25
SUPPLY = 1.2


# ============================================================================
# Clock nets
# ============================================================================

def clock_cells(path):
    """Cells that drive a clock net, and registers clocked from one."""
    drivers, registers = set(), set()
    in_nets = False
    pending = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                pending = stripped
            else:
                pending += " " + stripped
            if not pending.endswith(";"):
                continue
            head = pending.split("+ ROUTED")[0]
            if "+ USE CLOCK" in head:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst = inst.replace("\\", "")
                    if inst == "PIN":
                        continue
                    if pin in CLOCK_OUTPUTS:
                        drivers.add(inst)
                    elif pin == REGISTER_CLOCK:
                        registers.add(inst)
            pending = ""
    if not drivers:
        raise InputError(f"{path}: no cell drives a net of USE CLOCK")
    return drivers, registers


def instance_drops(run):
    """Worst drop in volts of each instance on each rail."""
    drops = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        path = run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise InputError(f"{path}: missing")
        worst = drops.setdefault(net, {})
        with open(path) as stream:
            header = stream.readline().strip().split(",")
            if header[:1] != ["Instance"] or header[-1] != "Voltage":
                raise InputError(f"{path}: expected Instance ... Voltage columns, has {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    volts = float(fields[-1])
                except ValueError:
                    raise InputError(f"{path} line {number}: not a voltage: {line.strip()}") from None
                drop = volts if ground else SUPPLY - volts
                name = fields[0].replace("\\", "")
                if drop > worst.get(name, -1.0):
                    worst[name] = drop
    return drops


# ============================================================================
# Areas
# ============================================================================

def areas_of(layout, box, cells_in_box):
    """Line memory, coefficient SRAMs and filters under one mesh cell."""
    found = []
    for name, macro in layout.macros:
        if overlaps(box, macro):
            label = "line SRAM" if ".u_line_memory." in name else "coef SRAM" if ".u_coef_memory." in name else None
            if label and label not in found:
                found.append(label)
    logic = [unit for unit in cells_in_box if unit not in ("clock tree", "flow buffers", "pads")]
    for unit in FILTERS:
        if logic and logic.count(unit) >= FILTER_SHARE * len(logic):
            found.append(unit)
    return found


def worst(names, drops):
    values = [(drops.get(name, 0.0), name) for name in names if name in drops]
    return max(values) if values else (None, "")


def main():
    parser = argparse.ArgumentParser(description="Counts clock cells, their power and drop in each TopMetal mesh cell.")
    parser.add_argument("--run", required=True, help="sign-off run folder holding power/ and ir/")
    parser.add_argument("--def", dest="def_file", help="routed layout (default: RUN/layout/final.def)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--earlier", help="an earlier run on another layout, for the count and drop of each mesh cell before")
    parser.add_argument("--earlier-def", help="the earlier run's layout (default: EARLIER/layout/final.def)")
    parser.add_argument("--all", action="store_true", help="list mesh cells outside the SRAMs and filters too")
    parser.add_argument("--output", help="reStructuredText table to write")
    args = parser.parse_args()

    run = Path(args.run)
    def_file = Path(args.def_file) if args.def_file else run / "layout" / "final.def"
    try:
        layout = Layout(def_file, read_lef_sizes(args.lef))
        drivers, registers = clock_cells(def_file)
        power = read_instance_power(run / "power" / "instances.tsv")
        drops = instance_drops(run)
        if args.earlier:
            earlier = Path(args.earlier)
            earlier_def = Path(args.earlier_def) if args.earlier_def else earlier / "layout" / "final.def"
            earlier_layout = Layout(earlier_def, read_lef_sizes(args.lef))
            earlier_drivers, _ = clock_cells(earlier_def)
            earlier_drops = instance_drops(earlier)
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    # Cells by mesh cell of the VDD mesh, which the VSS mesh shares
    mesh = Mesh(layout, "VDD")
    by_cell = {}
    for name, (master, x, y) in layout.cells.items():
        if not inside(x, y, layout.core):
            continue
        entry = by_cell.setdefault(mesh.cell(x, y), {"clock": [], "registers": [], "units": [], "power": 0.0})
        if name in drivers:
            entry["clock"].append(name)
        elif name in registers:
            entry["registers"].append(name)
        entry["units"].append(unit_of(name, master))
        entry["power"] += power.get(name, 0.0)

    # Worst drop of any instance in each mesh cell, and the earlier run's
    def cell_drops(cells, drops_by_net):
        worst_by_cell = {}
        for name, (master, x, y) in cells.items():
            if not inside(x, y, layout.core):
                continue
            key = mesh.cell(x, y)
            entry = worst_by_cell.setdefault(key, {"VDD": 0.0, "VSS": 0.0})
            for net in entry:
                entry[net] = max(entry[net], drops_by_net[net].get(name, 0.0))
        return worst_by_cell

    here = cell_drops(layout.cells, drops)
    before, before_count = {}, {}
    if args.earlier:
        before = cell_drops(earlier_layout.cells, earlier_drops)
        for name in earlier_drivers:
            if name in earlier_layout.cells:
                _, x, y = earlier_layout.cells[name]
                if inside(x, y, layout.core):
                    key = mesh.cell(x, y)
                    before_count[key] = before_count.get(key, 0) + 1

    rows = []
    for key, entry in by_cell.items():
        if not entry["clock"]:
            continue
        box = mesh.box({key})
        areas = areas_of(layout, box, entry["units"])
        if not areas and not args.all:
            continue
        clock_mw = 1e3 * sum(power.get(name, 0.0) for name in entry["clock"])
        cell_mw = 1e3 * entry["power"]
        buffer_vdd = worst(entry["clock"], drops["VDD"])
        buffer_vss = worst(entry["clock"], drops["VSS"])
        register_vdd = worst(entry["registers"], drops["VDD"])
        register_vss = worst(entry["registers"], drops["VSS"])
        cluster = len(entry["clock"]) > CLUSTER_CELLS or clock_mw > CLUSTER_MW
        rows.append((clock_mw, key, box, areas, len(entry["clock"]), len(entry["registers"]), cell_mw,
                     buffer_vdd, buffer_vss, register_vdd, register_vss, cluster, here.get(key),
                     before.get(key), before_count.get(key, 0)))
    rows.sort(key=lambda row: row[0], reverse=True)

    def mv(value):
        return "-" if value[0] is None else f"{1e3 * value[0]:.2f}"

    shown = [word for word in sys.argv[1:] if not word.endswith(".lef") and word != "--lef"]
    command = "python3 scripts/clock_clusters.py " + " ".join(shlex.quote(word) for word in shown)
    lines = [
        ".. Generated by scripts/clock_clusters.py (make clock-clusters), do not edit.",
        f"   Command: {command}, with the SRAM LEF files",
        "",
        "Clock Cells by Mesh Cell",
        "========================",
        "",
        f"Each row is one cell of the TopMetal1/TopMetal2 mesh that holds clock cells (tree buffers, inverters, "
        f"clock gates and muxes, found as drivers of clock nets). A row is a cluster when it holds more than "
        f"{CLUSTER_CELLS} clock cells or they draw more than {CLUSTER_MW:g} mW. Drops are the worst instance drop "
        f"of the clock cells, of the registers clocked in the same mesh cell and of any instance in it.",
    ]
    if args.earlier:
        lines += ["Earlier figures are those of an earlier run on its own layout, over the same mesh cells."]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mesh cell (um)",
        "     - Over",
        "     - Clock cells",
        "     - Registers",
        "     - Clock power (mW)",
        "     - Cell power (mW)",
        "     - Clock share (%)",
        "     - Buffer drop VDD / VSS (mV)",
        "     - Register drop VDD / VSS (mV)",
        "     - Cluster",
        "     - Mesh cell drop VDD / VSS (mV)",
    ]
    if args.earlier:
        lines += ["     - Earlier clock cells", "     - Earlier mesh cell drop VDD / VSS (mV)"]
    for (clock_mw, key, box, areas, count, register_count, cell_mw, buffer_vdd, buffer_vss,
         register_vdd, register_vss, cluster, cell_drop, earlier_drop, earlier_count) in rows:
        share = 100 * clock_mw / cell_mw if cell_mw > 0 else 0.0
        lines += [f"   * - {box[0]:.0f} to {box[2]:.0f} x {box[1]:.0f} to {box[3]:.0f}",
                  f"     - {', '.join(areas) or 'other'}", f"     - {count}", f"     - {register_count}",
                  f"     - {clock_mw:.2f}", f"     - {cell_mw:.2f}", f"     - {share:.0f}",
                  f"     - {mv(buffer_vdd)} / {mv(buffer_vss)}", f"     - {mv(register_vdd)} / {mv(register_vss)}",
                  f"     - {'yes' if cluster else 'no'}",
                  f"     - {1e3 * cell_drop['VDD']:.2f} / {1e3 * cell_drop['VSS']:.2f}"]
        if args.earlier:
            lines += [f"     - {earlier_count}",
                      "     - -" if earlier_drop is None else
                      f"     - {1e3 * earlier_drop['VDD']:.2f} / {1e3 * earlier_drop['VSS']:.2f}"]
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
    else:
        print(text, end="")
    clusters = sum(1 for row in rows if row[11])
    print(f"{len(rows)} mesh cells with clock cells, {clusters} clusters; "
          f"{len(drivers)} clock cells, {len(registers)} clocked registers in the layout", file=sys.stderr)


if __name__ == "__main__":
    main()
