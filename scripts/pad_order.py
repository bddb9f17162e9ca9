#!/usr/bin/env python3
# ============================================================================
# pad_order.py  --  pad order checked and written as a hand-off document
# ============================================================================

import argparse
import fnmatch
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
# The specification's pad rules
# ============================================================================

INPUT_BUS = ("clk_vin", "vin_*")
OUTPUT_BUS = ("clk_vout", "vout_*")

# Sides allowed for each group of ports
PORT_SIDES = [
    (("clk_vin",), {"west"}),
    (INPUT_BUS, {"west", "north"}),
    (OUTPUT_BUS, {"east", "south"}),
    (("clk_spi", "spi_*", "rst_n"), {"north"}),
    (("clk_core", "test_mode*", "scan_en"), {"south"}),
]

PAD_CELLS = {"input": "sg13g2_IOPadIn", "output": "sg13g2_IOPadOut30mA"}
SUPPLY_COUNTS = {"VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4}
IO_PAIRS_BY_SIDE = {"west": 1, "north": 0, "east": 2, "south": 1}
MAX_PADS_PER_SIDE = 30

# A core pair is near the middle of its side when its centre lies in the
# middle half of the side's pads
MIDDLE = (0.25, 0.75)


class InputError(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = []
        self.failures = []

    def expect(self, rule, problems):
        if problems:
            self.failures.append(f"{rule}: {'; '.join(problems)}")
        else:
            self.passed.append(rule)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# RTL: port directions, pad cells and supply pads
# ============================================================================

def read_ports(top):
    """Direction of every bit of the top's ports."""
    text = Path(top).read_text()
    if "module admiral" not in text:
        raise InputError(f"{top} holds no module admiral")
    header = text[text.index("module admiral"):text.index(");")]
    ports = {}
    pattern = r"^\s*(input|output)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise InputError(f"no ports found in {top}")
    return ports


def read_supply_instances(top):
    """Supply pads of each kind that the RTL top instantiates."""
    text = Path(top).read_text()
    counts = {kind: 0 for kind in SUPPLIES}
    for kind in re.findall(r'pad_supply\s*#\s*\(\s*\.KIND\s*\(\s*"(\w+)"\s*\)\s*\)', text):
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def read_pad_cells(pad_in, pad_out, pad_supply):
    """The kit's pad cell behind each wrapper, and each supply kind's."""
    def cell_of(path):
        match = re.search(r"^\s*(sg13g2_IOPad\w+)\s", Path(path).read_text(), re.M)
        if not match:
            raise InputError(f"no pad cell in {path}")
        return match.group(1)

    cells = {"input": cell_of(pad_in), "output": cell_of(pad_out)}
    text = Path(pad_supply).read_text()
    for kind, cell in re.findall(r'KIND == "(\w+)"\) begin.*?(sg13g2_IOPad\w+)', text, re.S):
        cells[kind] = cell
    missing = [kind for kind in SUPPLIES if kind not in cells]
    if missing:
        raise InputError(f"no supply pad cell for {missing} in {pad_supply}")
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
        raise InputError(f"{path} has no DIEAREA")
    if not masters:
        raise InputError(f"{path} has no pad cells")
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
    def __init__(self, side, index, count, entry):
        self.side = side
        self.index = index
        self.entry = entry
        self.supply = entry in SUPPLIES
        self.direction = "supply" if self.supply else None
        self.cell = None
        self.centre = None
        self.pair = None
        self.instance = None

        # Without a layout, pads are taken as evenly spread along each side
        self.fraction = (index - 0.5) / count
        along = 1.0 - self.fraction if LISTED_REVERSED[side] else self.fraction
        self.ring = RING.index(side) + along


def build_pads(settings, ports, cells, checks):
    pads = []
    unknown = []
    for side in RING:
        name = f"pads_{side}"
        if name not in settings:
            raise InputError(f"the settings have no {name}")
        entries = settings[name]
        for index, entry in enumerate(entries, 1):
            pad = Pad(side, index, len(entries), entry)
            if pad.supply:
                pad.cell = cells[entry]
            elif entry in ports:
                pad.direction = ports[entry]
                pad.cell = cells[pad.direction]
            else:
                unknown.append(f"{entry} ({side} {index})")
                continue
            pads.append(pad)

    named = [pad.entry for pad in pads if not pad.supply]
    twice = sorted({entry for entry in named if named.count(entry) > 1})
    left_out = sorted(set(ports) - set(named))
    problems = []
    if unknown:
        problems.append(f"no port of the top: {unknown}")
    if twice:
        problems.append(f"listed more than once: {twice}")
    if left_out:
        problems.append(f"left out: {left_out}")
    checks.expect("every port of the top has exactly one pad", problems)
    return pads


def clockwise(pads):
    return sorted(pads, key=lambda pad: pad.ring)


def place_from_def(pads, cells, path, checks):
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
    problems = []
    for pad in clockwise(pads):
        if pad.supply:
            names = supplies.get(pad.entry, [])
            if used[pad.entry] >= len(names):
                problems.append(f"fewer {pad.entry} pads than the order")
                continue
            pad.instance = names[used[pad.entry]]
            used[pad.entry] += 1
        elif pad.entry in port_pads:
            pad.instance = port_pads[pad.entry]
        else:
            problems.append(f"no pad cell on port {pad.entry}")
            continue
        if pad.instance not in centres:
            problems.append(f"no bond pad at {pad.instance}")
            continue
        master = masters[pad.instance]
        if master != pad.cell:
            problems.append(f"{pad.entry} has pad cell {master}, and the RTL gives {pad.cell}")
        pad.centre = centres[pad.instance]
        placed_side = side_of(pad.centre, die)
        if placed_side != pad.side:
            problems.append(f"{pad.entry} is on the {placed_side} side, and the order puts it on the {pad.side}")
            continue
        pad.ring = ring_position(pad.side, pad.centre, die)
    for kind in SUPPLIES:
        extra = len(supplies.get(kind, [])) - used[kind]
        if extra > 0:
            problems.append(f"{extra} more {kind} pads than the order")

    # The layout's order on each side must be the settings' order
    for side in RING:
        listed = [pad for pad in pads if pad.side == side]
        if any(pad.centre is None for pad in listed):
            continue
        axis = 1 if side in ("west", "east") else 0
        placed = sorted(listed, key=lambda pad: pad.centre[axis])
        if [pad.entry for pad in placed] != [pad.entry for pad in listed]:
            problems.append(f"the {side} side is not in the order of the settings")
    checks.expect("the routed layout places every pad on its side in the listed order, with its pad cell", problems)
    return die


def form_pairs(pads, checks):
    """Adjacent supply pads of one side joined into VDD/VSS and IOVDD/IOVSS pairs."""
    pairs = []
    for side in RING:
        listed = [pad for pad in pads if pad.side == side]
        for first, second in zip(listed, listed[1:]):
            kinds = {first.entry, second.entry}
            for power, ground in PAIRS.items():
                if kinds == {power, ground} and first.pair is None and second.pair is None:
                    pair = {"kind": power, "side": side, "pads": (first, second),
                            "ring": (first.ring + second.ring) / 2,
                            "fraction": (first.fraction + second.fraction) / 2}
                    first.pair = second.pair = pair
                    pairs.append(pair)
    unpaired = [f"{pad.entry} ({pad.side} {pad.index})" for pad in pads if pad.supply and pad.pair is None]
    checks.expect("every supply pad stands beside a pad of the other rail", [f"alone: {unpaired}"] if unpaired else [])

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
    for pad in pads:
        if pad.supply or not io_pairs:
            continue

        def distance(pair):
            gap = abs(pad.ring - pair["ring"])
            return min(gap, perimeter - gap)

        pad.pair = min(io_pairs, key=distance)
    return io_pairs


# ============================================================================
# Rules
# ============================================================================

def check_cells_and_counts(pads, cells, supply_instances, checks):
    problems = [f"{direction} pads use {cells[direction]}, not {cell}"
                for direction, cell in PAD_CELLS.items() if cells[direction] != cell]
    checks.expect("inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA", problems)

    problems = []
    for kind, count in SUPPLY_COUNTS.items():
        listed = sum(pad.entry == kind for pad in pads)
        if listed != count:
            problems.append(f"{listed} {kind}")
        if supply_instances.get(kind, 0) != listed:
            problems.append(f"the RTL top has {supply_instances.get(kind, 0)} {kind} pads, the order {listed}")
    checks.expect("five VDD, five VSS, four IOVDD and four IOVSS pads, as in the RTL", problems)

    problems = []
    for side in RING:
        count = sum(pad.side == side for pad in pads)
        if count > MAX_PADS_PER_SIDE:
            problems.append(f"{count} on the {side}")
    checks.expect(f"at most {MAX_PADS_PER_SIDE} pads on a side", problems)


def check_sides(pads, checks):
    problems = []
    for pad in pads:
        if pad.supply:
            continue
        for patterns, sides in PORT_SIDES:
            if matches(pad.entry, patterns) and pad.side not in sides:
                problems.append(f"{pad.entry} on the {pad.side}, allowed {'/'.join(sorted(sides))}")
    checks.expect("ports on their sides (input bus west and north, clk_vin west, output bus east and south,"
                  " SPI and rst_n north, clk_core and test pins south)", problems)


def check_bus(pads, patterns, first_side, wrap_side, name, checks):
    """One unbroken run in ring order, from the first side across the corner onto the next."""
    ring = [pad for pad in clockwise(pads) if not pad.supply]
    member = [matches(pad.entry, patterns) for pad in ring]
    starts = [index for index in range(len(ring)) if member[index] and not member[index - 1]]
    problems = []
    if len(starts) != 1:
        problems.append(f"{len(starts)} runs in ring order, starting at {[ring[index].entry for index in starts]}")
    elif ring[starts[0]].side != first_side:
        problems.append(f"starts on the {ring[starts[0]].side} side at {ring[starts[0]].entry}")
    checks.expect(f"{name} on the {first_side} side, wrapping onto the {wrap_side}", problems)


def check_core_pairs(pairs, checks):
    core = [pair for pair in pairs if pair["kind"] == "VDD"]
    problems = []
    for side in RING:
        on_side = [pair for pair in core if pair["side"] == side]
        least = 2 if side == "north" else 1
        if len(on_side) < least:
            problems.append(f"{len(on_side)} on the {side}")
        elif not any(MIDDLE[0] <= pair["fraction"] <= MIDDLE[1] for pair in on_side):
            problems.append(f"none near the middle of the {side}")
    checks.expect("a VDD/VSS pair near the middle of each side and a second on the north", problems)


def check_io_pairs(pads, pairs, checks):
    io_pairs = [pair for pair in pairs if pair["kind"] == "IOVDD"]
    problems = []
    for side, count in IO_PAIRS_BY_SIDE.items():
        found = sum(pair["side"] == side for pair in io_pairs)
        if found != count:
            problems.append(f"{found} on the {side}")

    # The south pair stands among the wrapped outputs
    for pair in io_pairs:
        if pair["side"] != "south":
            continue
        listed = [pad for pad in pads if pad.side == "south"]
        low = min(pad.index for pad in pair["pads"])
        high = max(pad.index for pad in pair["pads"])
        before = [pad for pad in listed if pad.index < low and not pad.supply]
        after = [pad for pad in listed if pad.index > high and not pad.supply]
        beside = ([before[-1]] if before else []) + ([after[0]] if after else [])
        if len(beside) < 2 or not all(matches(pad.entry, OUTPUT_BUS) for pad in beside):
            problems.append(f"the south pair is not between two outputs ({[pad.entry for pad in beside]})")
    checks.expect("IOVDD/IOVSS pairs: two on the east, one among the south outputs, one on the west", problems)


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


def write_document(pads, pairs, io_pairs, die, placed, rules, command):
    source = f"flow/settings.tcl{' and the routed DEF' if placed else ''}"
    lines = [f".. Generated by {command} (scripts/pad_order.py) from {source}. Do not edit.", ""]
    title = "Admiral-SCL Pad Order"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    outputs = [pad for pad in pads if pad.direction == "output"]
    inputs = [pad for pad in pads if pad.direction == "input"]
    supplies = [pad for pad in pads if pad.supply]
    core_pairs = [pair for pair in pairs if pair["kind"] == "VDD"]

    lines += heading("1. Pad Ring", "=") + [""]
    intro = (f"Admiral-SCL has {len(pads)} pads: {len(inputs)} inputs, {len(outputs)} outputs and "
             f"{len(supplies)} supply pads in {len(core_pairs)} core pairs (VDD, VSS) and {len(io_pairs)} IO pairs "
             f"(IOVDD, IOVSS).")
    if placed:
        intro += (f" The die is {die:.0f} um square. Positions are the bond pad centers in the routed layout,"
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
    lines += ["Each supply pad stands beside the pad of the other rail of its pair. The net of a signal pad"
              " is its port. Each signal pad is listed with the IO pair nearest to it along the ring, from"
              " which its driver takes most of its switching current.", ""]

    for number, side in enumerate(RING, 2):
        on_side = [pad for pad in pads if pad.side == side]
        lines += heading(f"{number}. {side.title()} Side", "=") + [""]
        lines += [f"The {side} side holds {len(on_side)} pads, listed {LISTING[side]}.", ""]
        rows = []
        for pad in on_side:
            row = [pad.index, pad.entry, pad.direction, pad.cell]
            if placed:
                row += [f"{pad.centre[0]:.1f}", f"{pad.centre[1]:.1f}"]
            row.append(pad.pair["name"])
            rows.append(row)
        headings = ["Slot", "Net", "Kind", "Pad cell"]
        if placed:
            headings += ["x (um)", "y (um)"]
        headings.append("Supply pair")
        lines += table(headings, rows) + [""]

    number = len(RING) + 2
    lines += heading(f"{number}. Outputs per IO Supply Pair", "=") + [""]
    lines += ["The outputs switch together into their 10 pF board loads, so their current is spread over the"
              " IO supply pairs (design review finding DR-11). The count below assigns every output to the"
              f" pair nearest along the ring{', between bond pad centers' if placed else ', with the pads of each side evenly spaced'}.",
              ""]
    rows = []
    for pair in sorted(io_pairs, key=lambda pair: (RING.index(pair["side"]), pair["pads"][0].index)):
        served = [pad for pad in pads if not pad.supply and pad.pair is pair]
        served_outputs = [pad.entry for pad in served if pad.direction == "output"]
        slots = ", ".join(str(pad.index) for pad in pair["pads"])
        rows.append([pair["name"], f"{pair['side']} {slots}", len(served_outputs),
                     sum(pad.direction == "input" for pad in served), compact(served_outputs) or "none"])
    lines += table(["Pair", "Slots", "Outputs", "Inputs", "Output ports"], rows) + [""]

    number += 1
    lines += heading(f"{number}. Rules", "=") + [""]
    lines += ["The generator checks the order against the pad rules of the Admiral-SCL Specification and the"
              " Admiral-SCL Interface Specification, and writes no document when one fails. The order meets"
              " the rules below.", ""]
    lines += [f"* {rule[0].upper()}{rule[1:]}" for rule in rules] + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Checks the pad order and writes its document.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True, help="RTL top with the port declarations")
    parser.add_argument("--pad-in", required=True)
    parser.add_argument("--pad-out", required=True)
    parser.add_argument("--pad-supply", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF for the pad positions")
    parser.add_argument("--command", default="make pad-order", help="command named in the first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        ports = read_ports(args.top)
        supply_instances = read_supply_instances(args.top)
        cells = read_pad_cells(args.pad_in, args.pad_out, args.pad_supply)
        pads = build_pads(settings, ports, cells, checks)
        check_cells_and_counts(pads, cells, supply_instances, checks)
        check_sides(pads, checks)
        check_bus(pads, INPUT_BUS, "west", "north", "input bus", checks)
        check_bus(pads, OUTPUT_BUS, "east", "south", "output bus", checks)

        die = None
        perimeter = len(RING)
        if args.def_file:
            die = place_from_def(pads, cells, args.def_file, checks)
            perimeter = len(RING) * die

        pairs = form_pairs(pads, checks)
        check_core_pairs(pairs, checks)
        check_io_pairs(pads, pairs, checks)
        io_pairs = assign_io_pairs(pads, pairs, perimeter)
    except (OSError, InputError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    for rule in checks.passed:
        print(f"pass  {rule}")
    for failure in checks.failures:
        print(f"FAIL  {failure}")
    if checks.failures:
        sys.exit(1)

    Path(args.output).write_text(write_document(pads, pairs, io_pairs, die, args.def_file is not None, checks.passed,
                                                args.command))
    for pair in sorted(io_pairs, key=lambda pair: (RING.index(pair["side"]), pair["pads"][0].index)):
        count = sum(pad.direction == "output" and pad.pair is pair for pad in pads)
        print(f"{pair['name']:12s} {count:3d} outputs")


if __name__ == "__main__":
    main()
