#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  --  placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

from flowsettings import Layout, read_lef_sizes, read_settings

SIDES = ("north", "east", "south", "west")

# Sides that the specification allows for each interface, beside the
# order in the flow settings
ALLOWED_SIDES = [
    ("clk_vin", {"west", "north"}),
    ("vin_*", {"west", "north"}),
    ("clk_vout", {"east", "south"}),
    ("vout_*", {"east", "south"}),
    ("spi_*", {"north"}),
    ("clk_spi", {"north"}),
    ("rst_n", {"north"}),
    ("clk_core", {"south"}),
    ("test_mode*", {"south"}),
    ("scan_en", {"south"}),
]

PIN_EDGE = {"N": "south", "FS": "north", "W": "east", "E": "west", "S": "north", "FN": "south"}


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, name, good, detail):
        (self.passed if good else self.failures).append(f"{name}: {detail}")


def box_of(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(layout, settings, sizes, checks):
    x0, y0, x1, y1 = layout.die
    checks.expect("die", abs((x1 - x0) - (y1 - y0)) < 1e-6, f"{x1 - x0:.2f} x {y1 - y0:.2f} um, square")
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in layout.components.items():
        master = component[0]
        if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill_", "sg13g2_decap_")):
            continue
        if master not in sizes:
            checks.expect("sizes", False, f"no LEF size for {master}")
            return
        area += sizes[master][0] * sizes[master][1]
    target = float(settings["core_utilization"])
    utilization = area / core_area
    # Repair buffers come on top of the synthesized cells that sized the core
    checks.expect("utilization", 0.95 * target <= utilization <= 1.15 * target,
                  f"{utilization:.3f} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, target {target}")


def check_macros(layout, settings, sizes, checks):
    halo = float(settings["macro_halo"])
    channel = float(settings["sram_channel"])
    line = {n: c for n, c in layout.components.items() if c[0] == settings["line_sram_master"]}
    coef = {n: c for n, c in layout.components.items() if c[0] == settings["coef_sram_master"]}
    checks.expect("macros", len(line) == 8 and len(coef) == 2, f"{len(line)} line and {len(coef)} coefficient SRAMs")
    core = layout.core()

    for name, component in {**line, **coef}.items():
        box = box_of(component, sizes)
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        checks.expect(f"macro {name}", component[4] in ("FIXED", "FIRM") and inside, f"{component[4]} at {box[0]:.2f} {box[1]:.2f}, inside the core")

    # Sandwiches: each mirrored SRAM faces an upright one across the channel
    facing = 0
    for name, component in line.items():
        if component[3] != "FS":
            continue
        lower = box_of(component, sizes)
        for other in line.values():
            upper = box_of(other, sizes)
            if other[3] == "N" and abs(upper[0] - lower[0]) < 1 and abs(upper[1] - lower[3] - channel) <= 0.1 * channel:
                facing += 1
    orients = collections.Counter(c[3] for c in line.values())
    checks.expect("line SRAM orientation", orients == {"N": 4, "FS": 4} and facing == 4,
                  f"orientations {dict(orients)}, {facing} of 4 pairs face a {channel:g} um channel")

    east_of_line = bool(coef and line) and min(box_of(c, sizes)[0] for c in coef.values()) >= max(box_of(c, sizes)[2] for c in line.values())
    pin_edges = {PIN_EDGE.get(c[3], "?") for c in coef.values()}
    checks.expect("coefficient SRAM orientation", east_of_line and pin_edges == {"east"},
                  f"pins facing {sorted(pin_edges)}, east of the line SRAMs: {east_of_line}")

    # Keep-outs: no standard cell within the halo of a macro
    keep_outs = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                 for name, b in ((n, box_of(c, sizes)) for n, c in {**line, **coef}.items())]
    intruders = []
    for name, component in layout.components.items():
        master = component[0]
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            continue
        if component[1] is None:
            intruders.append(f"{name} unplaced")
            continue
        box = box_of(component, sizes)
        intruders += [f"{name} in the halo of {macro}" for macro, keep_out in keep_outs if overlaps(box, keep_out)]
    checks.expect("halos", not intruders, f"{len(intruders)} cells inside a {halo:g} um keep-out {intruders[:3]}")


def check_pins(layout, settings, checks):
    wrong = []
    for side in SIDES:
        for entry in settings[f"pads_{side}"]:
            if entry in ("VDD", "VSS", "IOVDD", "IOVSS"):
                continue
            places = layout.pins.get(entry)
            if not places:
                wrong.append(f"{entry} has no placed pin")
                continue
            found = layout.side_of(*places[0])
            allowed = next((sides for pattern, sides in ALLOWED_SIDES if fnmatch.fnmatchcase(entry, pattern)), None)
            if found != side or (allowed and found not in allowed):
                wrong.append(f"{entry} on the {found} side")
    checks.expect("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:4]}")

    for net, least in (("VDD", 5), ("VSS", 5)):
        sides = collections.Counter(layout.side_of(x, y) for x, y in layout.pins.get(net, []))
        good = sum(sides.values()) >= least and all(sides[side] >= 1 for side in SIDES) and sides["north"] >= 2
        checks.expect(f"{net} pads", good, f"by side {dict(sides)}")


REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")


def check_chains(layout, settings, sizes, checks):
    """Each chain from the core side of vin_r[k] to a scan output, through buffers."""
    chains = int(settings["scan_chains"])
    balance = int(settings["scan_balance"])
    sync_pattern = settings["sync_first_stages"][0] if isinstance(settings["sync_first_stages"], list) else settings["sync_first_stages"]
    scan_input = {}
    output_of = {}
    buffers_on = collections.defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            master = layout.components.get(inst, ("",))[0]
            if master.startswith("sg13g2_sdf"):
                if pin == "SCD":
                    scan_input[net] = inst
                elif pin == "Q":
                    output_of[inst] = net
            elif master.startswith(REPEATERS):
                if pin == "A":
                    buffers_on[net].append(inst)
                elif pin in ("X", "Y"):
                    output_of[inst] = net

    # Repair may buffer a chain link, and hold repair may delay it: follow
    # buffers, inverters and delay cells to the next scan input
    def reach(net):
        nets, todo = [], [net]
        while todo:
            current = todo.pop()
            nets.append(current)
            todo += [output_of[b] for b in buffers_on.get(current, []) if b in output_of and "scan_tie" not in b]
        return nets

    def next_flop(net):
        return next((scan_input[n] for n in reach(net) if n in scan_input), None)
    flops = {n for n, c in layout.components.items() if c[0].startswith("sg13g2_sdf")}

    lengths, seen, problems, orders = [], set(), [], []
    for chain in range(chains):
        pad_net = core_net_of_input(layout, f"vin_r[{chain}]")
        net, length, last, order = pad_net, 0, None, []
        while next_flop(net) and length <= len(flops):
            last = next_flop(net)
            if last in seen:
                problems.append(f"chain {chain} meets {last} twice")
                break
            seen.add(last)
            order.append(last)
            length += 1
            net = output_of.get(last)
        ends = [inst for n in reach(net) for inst, pin in layout.nets.get(n, []) if "scan_tie" in inst and pin == "A"]
        if not ends:
            problems.append(f"chain {chain} does not end at a scan output")
        if last and fnmatch.fnmatchcase(last, sync_pattern):
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
        orders.append((order, ends[0] if ends else None))
    unchained = len(flops - seen)
    spread = max(lengths) - min(lengths) if lengths else 0
    checks.expect("scan chains", not problems and unchained == 0 and len(lengths) == chains,
                  f"lengths {lengths}, {unchained} flops outside the chains {problems[:3]}")
    checks.expect("scan balance", spread <= balance, f"longest minus shortest {spread}, at most {balance}")
    if not problems and len(orders) == chains:
        check_chain_wiring(layout, settings, sizes, orders, checks)


def check_chain_wiring(layout, settings, sizes, orders, checks):
    """Each chain's ends against its pads, and its flop-to-flop hops, all
    Manhattan between cell centers."""
    def center(inst):
        x0, y0, x1, y1 = box_of(layout.components[inst], sizes)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    core = layout.core()
    heads, tails, hops, longest = [], [], [], (0, None)
    for chain, (order, buffer) in enumerate(orders):
        pad = next(inst for inst, pin in layout.nets[core_net_of_input(layout, f"vin_r[{chain}]")] if pin == "p2c")
        x0, y0, x1, y1 = box_of(layout.components[pad], sizes)
        middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
        pad_side = (min(max(middle[0], x0), x1), min(max(middle[1], y0), y1))
        heads.append(distance(pad_side, center(order[0])))

        buffer_out = next(net for net, terms in layout.nets.items() if (buffer, "X") in terms)
        mux = next(inst for inst, pin in layout.nets[buffer_out] if inst != buffer)
        tails.append(distance(center(order[-1]), center(mux)))

        for first, second in zip(order, order[1:]):
            length = distance(center(first), center(second))
            hops.append(length)
            if length > longest[0]:
                longest = (length, f"chain {chain} {first} to {second}")

    head_limit = float(settings["scan_head_distance"])
    tail_limit = float(settings["scan_tail_distance"])
    total_limit = float(settings["scan_wire_total"])
    hop_limit = float(settings["scan_hop_longest"])
    checks.expect("scan heads", max(heads) <= head_limit,
                  f"distance from scan input pad {[round(h) for h in heads]} um, at most {head_limit:g}")
    checks.expect("scan tails", max(tails) <= tail_limit,
                  f"distance to shift mux {[round(t) for t in tails]} um, at most {tail_limit:g}")
    checks.expect("scan wiring", sum(hops) / 1000 <= total_limit,
                  f"flop to flop {sum(hops) / 1000:.1f} mm over {len(hops)} hops, at most {total_limit:g} mm")
    checks.expect("scan longest hop", longest[0] <= hop_limit,
                  f"{longest[0]:.0f} um ({longest[1]}), at most {hop_limit:g}")


def core_net_of_input(layout, port):
    pad_net = next((net for net, terms in layout.nets.items() if ("PIN", port) in terms), None)
    for inst, pin in layout.nets.get(pad_net, []):
        if layout.components.get(inst, ("",))[0].startswith("sg13g2_IOPad"):
            for net, terms in layout.nets.items():
                if (inst, "p2c") in terms:
                    return net
    return None


def check_layers(layout, settings, checks):
    top = settings["signal_layers"].split("-")[-1]
    allowed = {f"Metal{n}" for n in range(1, 6)}
    above = layout.routed_layers - allowed
    checks.expect("routing layers", top in allowed and not above, f"signals up to {top}, wires found on {sorted(layout.routed_layers) or 'none yet'}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    checks = Checks()

    check_utilization(layout, settings, sizes, checks)
    check_macros(layout, settings, sizes, checks)
    check_pins(layout, settings, checks)
    check_chains(layout, settings, sizes, checks)
    check_layers(layout, settings, checks)

    for line in checks.passed:
        print(f"pass  {line}")
    for line in checks.failures:
        print(f"FAIL  {line}")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
