#!/usr/bin/env python3
# ============================================================================
# pad_order.py  --  pad-order hand-off document from the flow settings
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from flowsettings import read_settings

# Sides in ring order, clockwise from the lower left corner, and the order
# in which the settings list each side
RING = ("west", "north", "east", "south")
LISTED_REVERSED = {"west": False, "north": False, "east": True, "south": True}
LISTING = {
    "west": "bottom to top",
    "north": "left to right",
    "east": "bottom to top",
    "south": "left to right",
}

SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
PAIRS = {"VDD": "VSS", "IOVDD": "IOVSS"}

BONDPAD_SIZE = 70.0


# ============================================================================
# RTL: port directions and pad cells
# ============================================================================

def read_ports(top):
    """Direction of every bit of the top's ports."""
    text = Path(top).read_text()
    header = text[text.index("module admiral"):text.index(");")]
    ports = {}
    pattern = r"^\s*(input|output)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_pad_cells(pad_in, pad_out, pad_supply):
    """The kit's pad cell behind each wrapper, and each supply kind's."""
    def cell_of(path):
        return re.search(r"^\s*(sg13g2_IOPad\w+)\s", Path(path).read_text(), re.M).group(1)

    cells = {"input": cell_of(pad_in), "output": cell_of(pad_out)}
    text = Path(pad_supply).read_text()
    for kind, cell in re.findall(r'KIND == "(\w+)"\) begin.*?(sg13g2_IOPad\w+)', text, re.S):
        cells[kind] = cell
    missing = [kind for kind in SUPPLIES if kind not in cells]
    if missing:
        sys.exit(f"no supply pad cell for {missing} in {pad_supply}")
    return cells


# ============================================================================
# DEF: pad cells and bond pad positions
# ============================================================================

def read_def_pads(path):
    """Die size, each pad's master, its bond pad centre, and each port's pad."""
    units = 1000.0
    die = None
    masters = {}
    centres = {}
    port_pads = {}
    section = None
    net_ports = []
    net_pads = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) - float(words[2])) / units
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if master.startswith("sg13g2_IOPad"):
                    masters[name] = master
                elif name.startswith("IO_BOND_") and "(" in words:
                    at = words.index("(")
                    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                    centres[name[len("IO_BOND_"):]] = (x + BONDPAD_SIZE / 2, y + BONDPAD_SIZE / 2)
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net_ports, net_pads, collecting = [], [], True
                if collecting:
                    # Connections come first; routes and attributes follow a '+'
                    head = line.split("+")[0]
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if component == "PIN":
                            net_ports.append(pin)
                        elif component in masters:
                            net_pads.append(component)
                    if "+" in line or line.rstrip().endswith(";"):
                        collecting = False
                        for port in net_ports:
                            if net_pads:
                                port_pads[port] = net_pads[0]
    if die is None:
        sys.exit(f"{path} has no DIEAREA")
    return die, masters, centres, port_pads


def side_of(centre, die):
    x, y = centre
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def ring_position(side, centre, die):
    """Distance along the ring, clockwise from the lower left corner."""
    x, y = centre
    along = {"west": y, "north": x, "east": die - y, "south": die - x}[side]
    return RING.index(side) * die + along


# ============================================================================
# Pads and supply pairs
# ============================================================================

class Pad:
    def __init__(self, side, index, entry):
        self.side = side
        self.index = index
        self.entry = entry
        self.supply = entry in SUPPLIES
        self.direction = "supply" if self.supply else None
        self.cell = None
        self.centre = None
        self.ring = None
        self.pair = None
        self.instance = None


def build_pads(settings, ports, cells):
    pads = []
    for side in RING:
        entries = settings[f"pads_{side}"]
        for index, entry in enumerate(entries):
            pad = Pad(side, index + 1, entry)
            if pad.supply:
                pad.cell = cells[entry]
            elif entry in ports:
                pad.direction = ports[entry]
                pad.cell = cells[pad.direction]
            else:
                sys.exit(f"pad order names {entry}, which is no port of the top")
            # Without a layout, pads are taken as evenly spread along each side
            listed = (index + 0.5) / len(entries)
            along = 1.0 - listed if LISTED_REVERSED[side] else listed
            pad.ring = RING.index(side) + along
            pads.append(pad)

    named = {pad.entry for pad in pads if not pad.supply}
    left_out = sorted(set(ports) - named)
    if left_out:
        sys.exit(f"pad order leaves out ports {left_out}")
    return pads


def place_from_def(pads, cells, path):
    """Pad cells and bond pad positions from the layout, held to the order."""
    die, masters, centres, port_pads = read_def_pads(path)
    kinds = {cells[kind]: kind for kind in SUPPLIES}
    supplies = {}
    for name, master in masters.items():
        if master in kinds and name in centres:
            supplies.setdefault(kinds[master], []).append(name)

    # Supply pads of one kind are matched to the settings in ring order
    for kind in supplies:
        supplies[kind].sort(key=lambda name: ring_position(side_of(centres[name], die), centres[name], die))
    used = {kind: 0 for kind in SUPPLIES}
    ordered = sorted(pads, key=lambda pad: pad.ring)
    for pad in ordered:
        if pad.supply:
            names = supplies.get(pad.entry, [])
            if used[pad.entry] >= len(names):
                sys.exit(f"{path} has fewer {pad.entry} pads than the pad order")
            pad.instance = names[used[pad.entry]]
            used[pad.entry] += 1
        else:
            if pad.entry not in port_pads:
                sys.exit(f"{path} has no pad cell on port {pad.entry}")
            pad.instance = port_pads[pad.entry]
        master = masters[pad.instance]
        if master != pad.cell:
            sys.exit(f"{pad.entry} has pad cell {master} in {path}, and the RTL gives {pad.cell}")
        pad.centre = centres[pad.instance]
        placed_side = side_of(pad.centre, die)
        if placed_side != pad.side:
            sys.exit(f"{pad.entry} is placed on the {placed_side} side, and the pad order puts it on the {pad.side}")
        pad.ring = ring_position(pad.side, pad.centre, die)

    # The layout's order on each side must be the settings' order
    for side in RING:
        listed = [pad for pad in pads if pad.side == side]
        axis = 1 if side in ("west", "east") else 0
        placed = sorted(listed, key=lambda pad: pad.centre[axis])
        if [pad.entry for pad in placed] != [pad.entry for pad in listed]:
            sys.exit(f"the {side} side of {path} is not in the pad order of the settings")
    return die


def form_pairs(pads):
    """Adjacent supply pads of one side joined into VDD/VSS and IOVDD/IOVSS pairs."""
    pairs = []
    for side in RING:
        listed = [pad for pad in pads if pad.side == side]
        for first, second in zip(listed, listed[1:]):
            kinds = {first.entry, second.entry}
            for power, ground in PAIRS.items():
                if kinds == {power, ground} and first.pair is None and second.pair is None:
                    pair = {"kind": power, "side": side, "pads": (first, second), "ring": (first.ring + second.ring) / 2}
                    first.pair = second.pair = pair
                    pairs.append(pair)
    unpaired = [f"{pad.entry} ({pad.side} {pad.index})" for pad in pads if pad.supply and pad.pair is None]
    if unpaired:
        sys.exit(f"supply pads without a neighbour of the other rail: {unpaired}")

    # Names by side and rank in the side's listing
    for kind in PAIRS:
        for side in RING:
            group = sorted((pair for pair in pairs if pair["kind"] == kind and pair["side"] == side),
                           key=lambda pair: pair["pads"][0].index)
            for rank, pair in enumerate(group, 1):
                suffix = f" {rank}" if len(group) > 1 else ""
                prefix = "IO" if kind == "IOVDD" else "core"
                pair["name"] = f"{prefix} {side}{suffix}"
    return pairs


def assign_io_pairs(pads, pairs, perimeter):
    """Each signal pad to the IO supply pair nearest along the ring."""
    io_pairs = [pair for pair in pairs if pair["kind"] == "IOVDD"]
    if not io_pairs:
        sys.exit("the pad order has no IOVDD/IOVSS pair")
    for pad in pads:
        if pad.supply:
            continue

        def distance(pair):
            gap = abs(pad.ring - pair["ring"])
            return min(gap, perimeter - gap)

        pad.pair = min(io_pairs, key=distance)
    return io_pairs


# ============================================================================
# Document
# ============================================================================

def compact(names):
    """Consecutive bits of one bus written as a range."""
    groups = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and groups and groups[-1][0] == match.group(1) and abs(int(match.group(2)) - groups[-1][2]) == 1 \
                and (groups[-1][3] == 0 or int(match.group(2)) - groups[-1][2] == groups[-1][3]):
            base, first, last, step = groups[-1]
            groups[-1] = (base, first, int(match.group(2)), int(match.group(2)) - last)
        elif match:
            groups.append((match.group(1), int(match.group(2)), int(match.group(2)), 0))
        else:
            groups.append((name, None, None, 0))
    text = []
    for base, first, last, step in groups:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return ", ".join(text)


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, underline):
    return [text, underline * len(text)]


def write_document(pads, pairs, io_pairs, die, placed, command):
    lines = [f".. Generated by {command} (scripts/pad_order.py) from flow/settings.tcl"
             f"{' and the routed DEF' if placed else ''}. Do not edit.", ""]
    lines += ["=" * 22, "Admiral-SCL pad order", "=" * 22, ""]

    outputs = [pad for pad in pads if pad.direction == "output"]
    inputs = [pad for pad in pads if pad.direction == "input"]
    supplies = [pad for pad in pads if pad.supply]
    core_pairs = [pair for pair in pairs if pair["kind"] == "VDD"]

    lines += heading("1. Pad ring", "=") + [""]
    intro = (f"Admiral-SCL has {len(pads)} pads: {len(inputs)} inputs, {len(outputs)} outputs and "
             f"{len(supplies)} supply pads in {len(core_pairs)} core pairs (VDD, VSS) and {len(io_pairs)} IO pairs "
             f"(IOVDD, IOVSS).")
    if placed:
        intro += (f" The die is {die:.0f} um square. Positions are the bond pad centres in the routed layout,"
                  " in um from the lower left corner of the die.")
    else:
        intro += " No layout was given, so the document holds no positions."
    lines += [intro, "", "The sides carry the following pads.", ""]
    rows = []
    for side in RING:
        on_side = [pad for pad in pads if pad.side == side]
        rows.append([side.title(), len(on_side),
                     sum(pad.direction == "input" for pad in on_side),
                     sum(pad.direction == "output" for pad in on_side),
                     sum(pair["side"] == side for pair in core_pairs),
                     sum(pair["side"] == side for pair in io_pairs)])
    rows.append(["Total", len(pads), len(inputs), len(outputs), len(core_pairs), len(io_pairs)])
    lines += table(["Side", "Pads", "Inputs", "Outputs", "Core pairs", "IO pairs"], rows) + [""]
    lines += ["Inputs use the kit's input pad and outputs its 30 mA output pad. Supply pads stand in"
              " adjacent pairs of one rail each. Each signal pad is listed with the IO pair nearest to it"
              " along the ring, from which its driver takes most of its switching current.", ""]

    for number, side in enumerate(RING, 2):
        on_side = [pad for pad in pads if pad.side == side]
        lines += heading(f"{number}. {side.title()} side", "=") + [""]
        lines += [f"The {side} side holds {len(on_side)} pads, listed {LISTING[side]}.", ""]
        rows = []
        for pad in on_side:
            port = "" if pad.supply else pad.entry
            direction = pad.direction
            row = [pad.index, port or pad.entry, direction, pad.cell]
            if placed:
                row += [f"{pad.centre[0]:.1f}", f"{pad.centre[1]:.1f}"]
            row.append(pad.pair["name"])
            rows.append(row)
        headings = ["Slot", "Port or rail", "Kind", "Pad cell"]
        if placed:
            headings += ["x (um)", "y (um)"]
        headings.append("Supply pair")
        lines += table(headings, rows) + [""]

    number = len(RING) + 2
    lines += heading(f"{number}. Outputs per IO supply pair", "=") + [""]
    lines += ["The outputs switch together into their 10 pF board loads, so their current is spread over the"
              " IO supply pairs (design review finding DR-11). The count below assigns every output to the"
              f" pair nearest along the ring{', between bond pad centres' if placed else ', with the pads of each side evenly spaced'}.",
              ""]
    rows = []
    for pair in sorted(io_pairs, key=lambda pair: (RING.index(pair["side"]), pair["pads"][0].index)):
        served = [pad for pad in pads if not pad.supply and pad.pair is pair]
        served_outputs = [pad.entry for pad in served if pad.direction == "output"]
        slots = ", ".join(str(pad.index) for pad in pair["pads"])
        rows.append([pair["name"], f"{pair['side']} {slots}", len(served_outputs),
                     sum(pad.direction == "input" for pad in served), compact(served_outputs) or "none"])
    lines += table(["Pair", "Slots", "Outputs", "Inputs", "Output ports"], rows) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the pad-order document.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True, help="RTL top with the port declarations")
    parser.add_argument("--pad-in", required=True)
    parser.add_argument("--pad-out", required=True)
    parser.add_argument("--pad-supply", required=True)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF for the pad positions")
    parser.add_argument("--command", default="make pad-order", help="command named in the first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ports = read_ports(args.top)
    cells = read_pad_cells(args.pad_in, args.pad_out, args.pad_supply)
    pads = build_pads(settings, ports, cells)

    die = None
    perimeter = len(RING)
    if args.def_file:
        die = place_from_def(pads, cells, args.def_file)
        perimeter = len(RING) * die

    pairs = form_pairs(pads)
    io_pairs = assign_io_pairs(pads, pairs, perimeter)
    Path(args.output).write_text(write_document(pads, pairs, io_pairs, die, args.def_file is not None, args.command))

    for pair in sorted(io_pairs, key=lambda pair: (RING.index(pair["side"]), pair["pads"][0].index)):
        count = sum(pad.direction == "output" and pad.pair is pair for pad in pads)
        print(f"{pair['name']:12s} {count:3d} outputs")


if __name__ == "__main__":
    main()
