#!/usr/bin/env python3
# ============================================================================
# check_handoff_views.py  --  hand-off abstract and timing views against the netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "three_state_enable", "three_state_disable"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
CHECK_ARCS = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
DELAY_TABLES = ("cell_rise", "cell_fall")

# Comment syntax of each text view, for its header lines
COMMENTS = {".lib": ("/*", "*/"), ".lef": ("#", ""), ".v": ("//", ""), ".spef": ("//", ""), ".sdc": ("#", "")}
HEADER_LINES = 12


class InputError(Exception):
    pass


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, passed, text):
        self.lines.append(text)
        self.failures += not passed
        print(f"{'pass' if passed else 'FAIL'}  {text}")


def bits_of(ports):
    """Port name to (direction, bus range or None), for every bit."""
    bits = {}
    for name, (direction, bus) in ports.items():
        if bus is None:
            bits[name] = direction
        else:
            high, low = bus
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def base_name(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def short(names, count=6):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path, top):
    """Ports of the top module: name to (direction, (msb, lsb) or None)."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if match is None:
        raise InputError(f"{path}: no module {top}")
    header = {name.strip() for name in match.group(1).split(",") if name.strip()}
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                                   match.group(2), re.M):
        direction, high, low, names = declaration.groups()
        bus = (int(high), int(low)) if high is not None else None
        for name in names.split(","):
            ports[name.strip()] = (direction, bus)
    if not ports:
        raise InputError(f"{path}: module {top} declares no ports")
    if set(ports) != header:
        raise InputError(f"{path}: port list and declarations differ ({short(set(ports) ^ header)})")
    return ports


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef(path, top):
    """Signal pins of the macro: bit name to direction."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if match is None:
        raise InputError(f"{path}: no macro {top}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        name, body = pin.groups()
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins[name] = direction.group(1).lower() if direction else None
    if not pins:
        raise InputError(f"{path}: macro {top} has no signal pins")
    return pins


# ============================================================================
# Liberty timing model
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKENS = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+|\\', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if match is None:
            raise InputError(f"{path}: unreadable at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//")) or token in ("\\\n", "\\"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text(), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise InputError(f"{path}: '{token}' expected, {found} found")
        position += 1

    def statement(parent):
        nonlocal position
        kind = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            position += 1
            parent.attributes[kind] = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return
        expect("(")
        arguments = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(kind, arguments)
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(kind, arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise InputError(f"{path}: ends inside a statement") from None
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def table_minimum(group, path):
    values = group.attributes.get("values")
    if not values:
        raise InputError(f"{path}: {group.kind} table without values")
    try:
        return min(float(value) for row in values for value in row.split(","))
    except ValueError:
        raise InputError(f"{path}: {group.kind} values unreadable") from None


def read_liberty(path, top):
    """Pins of the cell: bit to direction, bus ranges, and timing arcs."""
    library = parse_liberty(path)
    types = {}
    for bus_type in library.children("type"):
        try:
            types[bus_type.name()] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]),
                                      int(bus_type.attributes["bit_width"]))
        except (KeyError, ValueError):
            raise InputError(f"{path}: type {bus_type.name()} without a readable range") from None
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells {top}, one expected")
    cell = cells[0]

    pins = {}
    buses = {}
    arcs = {}

    def add_pin(group, direction, inherited):
        name = group.name()
        pins[name] = group.attributes.get("direction", direction)
        arcs[name] = []
        for timing in inherited + group.children("timing"):
            related = timing.attributes.get("related_pin", "")
            minimum = None
            tables = [table for table in timing.groups if table.kind in DELAY_TABLES]
            if tables:
                minimum = min(table_minimum(table, path) for table in tables)
            arcs[name].append((timing.attributes.get("timing_type", "combinational"), related.split(), minimum))

    for pin in cell.children("pin"):
        add_pin(pin, None, [])
    for bus in cell.children("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise InputError(f"{path}: bus {bus.name()} has no type")
        buses[bus.name()] = types[bus_type]
        for pin in bus.children("pin"):
            add_pin(pin, bus.attributes.get("direction"), bus.children("timing"))
    return pins, buses, arcs


# ============================================================================
# Checks
# ============================================================================

def check_pins(checks, label, ports, pins):
    """Names and directions of every bit, and bus ranges, against the netlist."""
    expected = bits_of(ports)
    missing = set(expected) - set(pins)
    extra = set(pins) - set(expected)
    checks.add(not missing and not extra,
               f"{label} pins: {len(pins)} against {len(expected)} netlist port bits"
               + (f", missing {short(missing)}" if missing else "") + (f", not in the netlist {short(extra)}" if extra else ""))
    turned = [f"{bit} {pins[bit]} (netlist {expected[bit]})" for bit in sorted(set(pins) & set(expected))
              if pins[bit] != expected[bit]]
    checks.add(not turned, f"{label} directions: {len(turned)} differ" + (f": {short(turned)}" if turned else ""))


def check_lef_buses(checks, label, ports, pins):
    indices = {}
    for bit in pins:
        name, index = base_name(bit)
        indices.setdefault(name, set()).add(index)
    wrong = []
    for name, (direction, bus) in ports.items():
        found = indices.get(name, set())
        wanted = {None} if bus is None else set(range(min(bus), max(bus) + 1))
        if found != wanted:
            wrong.append(f"{name} {describe(found)} (netlist {describe(wanted)})")
    checks.add(not wrong, f"{label} bus widths: {len(wrong)} differ" + (f": {short(wrong)}" if wrong else ""))


def check_liberty_buses(checks, label, ports, buses):
    wrong = []
    for name, (direction, bus) in ports.items():
        if bus is None:
            if name in buses:
                wrong.append(f"{name} is a bus of {buses[name][2]} (netlist scalar)")
        elif name not in buses:
            wrong.append(f"{name} is no bus (netlist [{bus[0]}:{bus[1]}])")
        else:
            high, low, width = buses[name]
            if (high, low) != bus or width != abs(bus[0] - bus[1]) + 1:
                wrong.append(f"{name} [{high}:{low}] of {width} (netlist [{bus[0]}:{bus[1]}])")
    for name in set(buses) - set(ports):
        wrong.append(f"{name} is a bus the netlist lacks")
    checks.add(not wrong, f"{label} bus widths: {len(wrong)} differ" + (f": {short(wrong)}" if wrong else ""))


def describe(indices):
    if indices == {None}:
        return "scalar"
    if not indices:
        return "absent"
    numbers = sorted(index for index in indices if index is not None)
    return f"bits {numbers[0]} to {numbers[-1]}, {len(numbers)} of them" + (" and a scalar" if None in indices else "")


def check_arcs(checks, label, ports, pins, arcs, unclocked):
    """Every output is driven by an arc from an input, every input is checked."""
    inputs = {bit for bit, direction in bits_of(ports).items() if direction == "input"}
    outputs = {bit for bit, direction in bits_of(ports).items() if direction == "output"}
    clocks = {related for bit in arcs for kind, sources, _ in arcs[bit] for related in sources
              if CHECK_ARCS.match(kind) or kind in CLOCK_TO_OUTPUT}

    foreign = sorted({f"{bit} from {related}" for bit in arcs for kind, sources, _ in arcs[bit]
                      for related in sources if related not in inputs})
    checks.add(not foreign, f"{label} related pins: {len(foreign)} are no input port"
               + (f": {short(foreign)}" if foreign else ""))

    outputs &= set(pins)
    undriven = sorted(bit for bit in outputs
                      if not any(kind in OUTPUT_ARCS and sources for kind, sources, _ in arcs[bit]))
    checks.add(not undriven, f"{label} output arcs: {len(outputs) - len(undriven)} of {len(outputs)} outputs"
               + (f", none into {short(undriven)}" if undriven else ""))

    def listed(bit):
        return bit in unclocked or base_name(bit)[0] in unclocked

    inputs &= set(pins)
    checked = {bit for bit in inputs if any(CHECK_ARCS.match(kind) for kind, _, _ in arcs[bit])}
    unchecked = sorted(bit for bit in inputs - clocks - checked if not listed(bit))
    stale = sorted(bit for bit in inputs if listed(bit) and (bit in clocks or bit in checked))
    checks.add(not unchecked and not stale,
               f"{label} input checks: {len(checked - clocks)} inputs with setup or hold, {len(clocks & inputs)} clocks, "
               f"{len([bit for bit in inputs if listed(bit)])} listed as unclocked"
               + (f", none on {short(unchecked)}" if unchecked else "")
               + (f", listed but timed {short(stale)}" if stale else ""))


def check_corners(checks, views):
    """Clock-to-output falls from each corner to the next faster one."""
    ranges = []
    for label, arcs in views:
        delays = {}
        for bit, bit_arcs in arcs.items():
            values = [minimum for kind, _, minimum in bit_arcs if kind in CLOCK_TO_OUTPUT and minimum is not None]
            if values:
                delays[bit] = min(values)
        ranges.append((label, delays))
        if delays:
            print(f"note  clock-to-output {label}: {min(delays.values()):.3f} to {max(delays.values()):.3f} ns"
                  f" over {len(delays)} outputs")
    for (slower, slow_delays), (faster, fast_delays) in zip(ranges, ranges[1:]):
        common = set(slow_delays) & set(fast_delays)
        behind = sorted(f"{bit} {fast_delays[bit]:.3f} ns" for bit in common if fast_delays[bit] >= slow_delays[bit])
        ratios = [fast_delays[bit] / slow_delays[bit] for bit in common]
        checks.add(bool(common) and not behind and set(slow_delays) == set(fast_delays),
                   f"clock-to-output {faster} against {slower}: {len(common)} outputs"
                   + (f", ratio {min(ratios):.2f} to {max(ratios):.2f}" if ratios else "")
                   + (f", not faster on {short(behind)}" if behind else "")
                   + (f", outputs differ {short(set(slow_delays) ^ set(fast_delays))}"
                      if set(slow_delays) != set(fast_delays) else ""))


def check_headers(checks, stamp, views):
    wanted = [line.strip() for line in Path(stamp).read_text().splitlines() if line.strip()]
    if not wanted:
        raise InputError(f"{stamp}: empty")
    for view in views:
        suffix = Path(view).suffix
        if suffix not in COMMENTS:
            raise InputError(f"{view}: no comment syntax known for {suffix}")
        opening, closing = COMMENTS[suffix]
        found = []
        with open(view) as handle:
            for _, line in zip(range(HEADER_LINES), handle):
                line = line.strip()
                if line.startswith(opening) and line.endswith(closing):
                    found.append(line[len(opening):len(line) - len(closing)].strip())
        missing = [line for line in wanted if line not in found]
        checks.add(not missing, f"header {Path(view).name}: " + ("; ".join(wanted[:2]) if not missing
                                                               else f"lacks '{missing[0]}'"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="admiral")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="timing views, slowest corner first")
    parser.add_argument("--unclocked", nargs="*", default=[], help="inputs without setup or hold, by port or bit")
    parser.add_argument("--stamp", help="header lines that every view must carry")
    parser.add_argument("--stamped", nargs="*", default=[], help="views whose headers are checked")
    args = parser.parse_args()

    checks = Checks()
    try:
        ports = read_netlist(args.netlist, args.top)
        print(f"note  netlist {Path(args.netlist).name}: {len(ports)} ports, {len(bits_of(ports))} bits")
        unknown = [name for name in args.unclocked if name not in ports and name not in bits_of(ports)]
        checks.add(not unknown, f"unclocked list: {' '.join(args.unclocked) or 'empty'}"
                   + (f", no such port {short(unknown)}" if unknown else ""))

        lef_pins = read_lef(args.lef, args.top)
        label = Path(args.lef).name
        check_pins(checks, label, ports, lef_pins)
        check_lef_buses(checks, label, ports, lef_pins)

        views = []
        for path in args.liberty:
            pins, buses, arcs = read_liberty(path, args.top)
            label = Path(path).name
            check_pins(checks, label, ports, pins)
            check_liberty_buses(checks, label, ports, buses)
            check_arcs(checks, label, ports, pins, arcs, set(args.unclocked))
            views.append((label, arcs))
        check_corners(checks, views)

        if args.stamp:
            check_headers(checks, args.stamp, args.stamped)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    print(f"{len(checks.lines) - checks.failures} passed, {checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
