#!/usr/bin/env python3
# ============================================================================
# fill_coupling.py  --  metal fill capacitance bound against slack
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

# Rule-table layer numbers of the signal layers that get metal fill
FILL_LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5}
OTHER_LAYERS = ("TopMetal1", "TopMetal2")

# Fill keep-out from drawn metal on its own layer (fill_metal.py, and the
# kit's MFil.c), in um; the bound is rounded up to BOUND_STEP, in fF/um
KEEP_OUT = 0.42
BOUND_STEP = 0.01

# Nets at least this long, in um, for the check of extracted capacitance
# per length against the bound
LONG_NET_UM = 100.0

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
WORST_LISTED = 5


class InputError(Exception):
    pass


def plain(name):
    """A net or pin name without escapes, as SPEF, DEF and the timer spell it differently."""
    return name.replace("\\", "")


# ============================================================================
# Bound per micron from the extraction rules
# ============================================================================

def read_bound(path):
    """Capacitance per um of a wire in the densest environment of the extraction rules.

    Each table row holds spacing, coupling and fringe capacitance per side of
    the wire (in pF/um, i.e. fF/nm) and resistance, for one context of planes
    above and below. With a neighbour on each side, the wire's total is twice
    the sum of coupling and fringe. The dense case takes every table's first
    row (the minimum spacing). Fill never comes closer than KEEP_OUT, and a
    side that already has a nearer neighbour gains nothing from it, so the
    fill case takes the row at the largest spacing not over KEEP_OUT. Both
    are the highest over Metal1 to Metal5 and every context; resistance and
    diagonal tables do not count.
    """
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    found = {"dense": None, "fill": None}
    table = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[2] in ("OVER", "UNDER"):
            table = " ".join(words)
            continue
        if len(words) >= 2 and words[0] == "Metal":
            table = None
            continue
        match = re.match(r"DIST count (\d+) width ([\d.]+)", line.strip())
        if not match or table is None or int(match.group(1)) == 0:
            continue
        if int(table.split()[1]) not in FILL_LAYERS.values():
            continue
        rows = []
        for row in range(number, number + int(match.group(1))):
            try:
                spacing, coupling, fringe, _ = (float(value) for value in lines[row].split())
            except (IndexError, ValueError):
                raise InputError(f"{path} line {row + 1}: not a row of four numbers") from None
            rows.append((row + 1, spacing, coupling, fringe))
        near = [row for row in rows if row[1] <= KEEP_OUT + 1e-9]
        if not near:
            raise InputError(f"{path}: {table} has no row at {KEEP_OUT} um or closer")
        for case, (row, spacing, coupling, fringe) in (("dense", rows[0]), ("fill", near[-1])):
            per_um = 2 * (coupling + fringe) * 1e3
            if found[case] is None or per_um > found[case]["per_um"]:
                found[case] = {"per_um": per_um, "table": table, "line": row, "text": lines[row - 1].strip(),
                               "spacing": spacing, "coupling": coupling * 1e3, "fringe": fringe * 1e3}
    if found["fill"] is None:
        raise InputError(f"{path}: no OVER or UNDER table of Metal1 to Metal5")
    for case in found.values():
        case["bound"] = math.ceil(case["per_um"] / BOUND_STEP - 1e-9) * BOUND_STEP
    return found


# ============================================================================
# Routed lengths
# ============================================================================

def read_lengths(path):
    """Routed length in um of each net, from the router's wire length report."""
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    header = lines[0].split() if lines else []
    columns = {name: index for index, name in enumerate(header)}
    wanted = ["net", "total_wl"] + [f"{layer}_wl" for layer in list(FILL_LAYERS) + list(OTHER_LAYERS)]
    missing = [name for name in wanted if name not in columns]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        try:
            name = plain(words[columns["net"]])
            total = float(words[columns["total_wl"]])
            others = sum(float(words[columns[f"{layer}_wl"]]) for layer in OTHER_LAYERS)
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number}: not a length row") from None
        if others > 0:
            raise InputError(f"{path} line {number}: net {name} runs {others:g} um on the top metals, "
                             "which the bound does not cover")
        if name in lengths:
            raise InputError(f"{path} line {number}: net {name} twice")
        lengths[name] = total
    if not lengths:
        raise InputError(f"{path}: no nets")
    return lengths


def read_names(path):
    try:
        return {plain(line.strip()) for line in Path(path).read_text().split("\n") if line.strip()}
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


# ============================================================================
# Parasitics with the bound added
# ============================================================================

def spef_nets(path):
    """Yields the header lines, then (name, lines) of each net, from a SPEF file."""
    names = {}
    with open(path) as stream:
        header = []
        for line in stream:
            if line.startswith("*D_NET"):
                break
            header.append(line)
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
        else:
            raise InputError(f"{path}: no *D_NET")
        yield header
        net = [line]
        for line in stream:
            if line.startswith("*D_NET"):
                if net:
                    raise InputError(f"{path}: net {net[0].split()[1]} has no *END")
                net = [line]
            elif net:
                net.append(line)
                if line.startswith("*END"):
                    key = net[0].split()[1]
                    yield plain(names.get(key, key)), net
                    net = None
            elif line.strip():
                raise InputError(f"{path}: line outside a net: {line.strip()}")
        if net:
            raise InputError(f"{path}: ends inside a net")


def add_capacitance(net, extra):
    """The net's lines with extra ground capacitance spread over its nodes like its own."""
    head = net[0].split()
    caps = []
    start = end = None
    for index, line in enumerate(net):
        if line.startswith("*CAP"):
            start = index
        elif start is not None and end is None and line.startswith("*"):
            end = index
        elif start is not None and end is None:
            words = line.split()
            if len(words) == 3:
                caps.append((int(words[0]), words[1], float(words[2])))
    ground = sum(value for _, _, value in caps)
    if start is None or end is None or ground <= 0:
        raise InputError(f"net {head[1]} has no ground capacitance to spread the bound over")
    last = max(int(line.split()[0]) for line in net[start + 1:end] if line.split())
    shares = [(node, value) for _, node, value in caps if value > 0]
    added = [f"{last + offset} {node} {extra * value / ground:.6g}\n"
             for offset, (node, value) in enumerate(shares, 1)]
    head[2] = f"{float(head[2]) + extra:.6g}"
    return [" ".join(head) + "\n"] + net[1:end] + added + net[end:]


def write_spef(args):
    bound = read_bound(args.rules)["fill"]["bound"]
    lengths = read_lengths(args.lengths)
    clock_nets = read_names(args.clock_nets)
    seen = set()
    loaded = 0
    total = 0.0
    with open(args.output, "w") as output:
        nets = spef_nets(args.spef)
        header = next(nets)
        output.writelines(header)
        named = {plain(line.split()[1]) for line in header if re.match(r"\*\d+ \S+$", line.strip())}
        for name, net in nets:
            if name in seen:
                raise InputError(f"{args.spef}: net {name} twice")
            seen.add(name)
            if (name in clock_nets) == (args.kind == "clock"):
                if name not in lengths:
                    raise InputError(f"{args.spef}: net {name} has no routed length in {args.lengths}")
                if lengths[name] > 0:
                    # pF in the file's own unit, so the corner's scale applies as to the extracted values
                    extra = bound * lengths[name] * 1e-3
                    net = add_capacitance(net, extra)
                    loaded += 1
                    total += extra
            output.writelines(net + ["\n"])
    # Port nets end at the bond pad without a wire, so the parasitics name them only
    unknown = sorted(clock_nets - seen - named)
    if unknown:
        raise InputError(f"{args.spef}: {len(unknown)} clock nets not in the parasitics, such as {unknown[0]}")
    unrouted = sorted(name for name, length in lengths.items() if length > 0 and name not in seen)
    if unrouted:
        raise InputError(f"{args.spef}: {len(unrouted)} routed nets not in the parasitics, such as {unrouted[0]}")
    print(f"{args.output}: {bound:.2f} fF/um on {loaded} {args.kind} nets, {total:.2f} pF in the file's unit")


# ============================================================================
# Results
# ============================================================================

def read_results(path):
    """Worst slacks, endpoint slacks and clock arrivals written by fill_coupling.tcl."""
    result = {"worst": {}, "endpoints": {"max": [], "min": []}, "clock": {}}
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                result["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "endpoint":
                result["endpoints"][fields[1]].append((fields[2], float(fields[3])))
            elif fields[0] == "clock":
                times = [float(value) if value else None for value in fields[2:5]]
                result["clock"][fields[1]] = times
            elif line.strip():
                raise ValueError
        except (IndexError, KeyError, ValueError):
            raise InputError(f"{path} line {number}: cannot read '{line}'") from None
    if set(result["worst"]) != {"max", "min"}:
        raise InputError(f"{path}: no worst setup or hold slack")
    if not result["clock"]:
        raise InputError(f"{path}: no clock arrivals")
    return result


def clock_shift(before, after, name):
    """Least and greatest change of late clock arrival, and the greatest change of clock slew."""
    changes = []
    slews = []
    for pin, times in before["clock"].items():
        if pin not in after["clock"]:
            raise InputError(f"{name}: clock pin {pin} has no arrival with the bound on the clock nets")
        for old, new in zip(times[:2], after["clock"][pin][:2]):
            if (old is None) != (new is None):
                raise InputError(f"{name}: clock pin {pin} gains or loses an edge")
            if old is not None:
                changes.append(new - old)
        slews.append(after["clock"][pin][2] - times[2])
    if set(after["clock"]) - set(before["clock"]):
        raise InputError(f"{name}: clock pins appear with the bound on the clock nets")
    return min(changes), max(changes), max(slews)


def scene_bound(mode, corner, folder):
    name = f"{mode}_{corner}"
    before = read_results(folder / f"before_{name}.txt")
    after = read_results(folder / f"after_{name}.txt")
    lowest, highest, slew = clock_shift(before, after, name)

    # Every clock net gets between none and all of its bound, so a launch
    # and a capture pin can move apart by up to the greatest change, not
    # only by the spread seen with the bound on every clock net.
    shift = max(highest, 0.0) - min(lowest, 0.0)

    after_slack = {}
    for side in ("max", "min"):
        for pin, slack in after["endpoints"][side]:
            after_slack[(side, pin)] = slack
    endpoints = []
    for side in ("max", "min"):
        for pin, slack in before["endpoints"][side]:
            if (side, pin) not in after_slack:
                raise InputError(f"{name}: endpoint {pin} has no slack with the bound on the data nets")
            data = after_slack[(side, pin)]
            worst = data if side == "max" else min(slack, data)
            endpoints.append({"mode": mode, "corner": corner, "side": side, "pin": pin,
                              "before": slack, "data": data, "bound": worst - shift})
    return {
        "mode": mode, "corner": corner,
        "setup": before["worst"]["max"], "hold": before["worst"]["min"],
        "setup_data": after["worst"]["max"], "hold_data": after["worst"]["min"],
        "spread": highest - lowest, "lowest": lowest, "highest": highest, "shift": shift, "slew": slew,
        "setup_bound": after["worst"]["max"] - shift,
        "hold_bound": min(before["worst"]["min"], after["worst"]["min"]) - shift,
        "clock_pins": len(before["clock"]), "endpoints": endpoints,
    }


def extracted_per_um(spef, lengths):
    """Median and highest extracted capacitance per um of nets over LONG_NET_UM, in the file's unit."""
    ratios = []
    names = {}
    unit = None
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                if lengths.get(name, 0) >= LONG_NET_UM:
                    ratios.append((float(words[2]) * 1e3 / lengths[name], name))
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not ratios:
        raise InputError(f"{spef}: no nets of {LONG_NET_UM:g} um or more")
    return unit, statistics.median(value for value, _ in ratios), max(ratios), len(ratios)


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def write_report(args):
    folder = Path(args.dir)
    cases = read_bound(args.rules)
    dense, bound = cases["dense"], cases["fill"]
    lengths = read_lengths(args.lengths)
    unit, median, (highest, highest_net), counted = extracted_per_um(args.spef, lengths)
    if highest > dense["per_um"]:
        raise InputError(f"{args.spef}: net {highest_net} has {highest:.3f} fF/um extracted, over the "
                         f"{dense['per_um']:.3f} of the rule table's densest case")
    scenes = [scene_bound(mode, corner, folder) for mode in MODES for corner in CORNERS]
    endpoints = [point for scene in scenes for point in scene["endpoints"]]
    routed = sum(lengths.values())

    def row_text(case):
        return (f"{case['table']}, line {case['line']}: ``{case['text']}``, twice the sum of coupling "
                f"{case['coupling']:.4f} and fringe {case['fringe']:.4f} fF/um per side")

    lines = [f".. Generated by scripts/fill_coupling.py (make fill-coupling), do not edit", "",
             "Metal Fill Coupling", "===================", ""]
    lines += [
        f"Sign-off extracts the routed database of ``{args.run}``, which holds no metal fill. The fill "
        f"floats and keeps {KEEP_OUT} um from drawn metal on its own layer. Floating fill adds less "
        "capacitance than grounded metal, and a side of a wire that already has a nearer neighbour gains "
        "nothing from it. The capacitance that the fill adds is therefore below that of a wire with "
        f"grounded neighbours at {KEEP_OUT} um on both sides and full planes above and below. The highest "
        f"such case of the kit's extraction rules gives {bound['per_um']:.4f} fF/um ({row_text(bound)}), "
        f"rounded up to {bound['bound']:.2f} fF/um. Capacitance in the rules is in pF/um, which was checked "
        f"against the extracted nets: the {counted} nets longer than {LONG_NET_UM:g} um have a median of "
        f"{median:.3f} and a maximum of {highest:.3f} fF/um, under the densest case of the rules, "
        f"{dense['per_um']:.4f} fF/um at the minimum spacing ({row_text(dense)}).", "",
        f"Each net gets the bound times its routed length ({routed / 1e3:.0f} mm in all) as ground "
        "capacitance, spread over its nodes like its own ground capacitance. It is written in the file's "
        "capacitance unit, so the corner's scale applies to it as to the extracted values. One copy of each "
        "corner's parasitics has it on every data net of the mode and another on every clock net. Extra "
        "data capacitance delays data, so the worst setup slack of the first copy stands, and hold takes "
        "the lower of the sign-off and first-copy figures. Each clock net may get any part of its bound, "
        "so a clock pin's late arrival moves by between nothing and its change in the second copy, and a "
        "launch and a capture pin can move apart by the largest change of all (the clock shift). The shift "
        "is taken off both setup and hold. The spread of the changes, which would apply only with the full "
        "bound on every clock net, is listed for comparison.", "",
    ]
    lines += ["The bound after fill is in the last two columns. Times are in ns.", ""]
    rows = []
    for scene in scenes:
        rows.append([scene["mode"], scene["corner"], f"{scene['setup']:.3f}", f"{scene['hold']:.3f}",
                     f"{scene['setup_data']:.3f}", f"{scene['spread']:.3f}", f"{scene['shift']:.3f}",
                     f"{scene['slew']:.3f}", f"{scene['setup_bound']:.3f}", f"{scene['hold_bound']:.3f}"])
    table(lines, ["Mode", "Corner", "Setup WNS", "Hold WNS", "Setup, data bound", "Clock spread",
                  "Clock shift", "Clock slew change", "Setup after", "Hold after"], rows)

    lines += [f"The {WORST_LISTED} worst setup and hold endpoints over every mode and corner follow.", ""]
    rows = []
    for side, label in (("max", "setup"), ("min", "hold")):
        worst = sorted((point for point in endpoints if point["side"] == side), key=lambda point: point["before"])
        for point in worst[:WORST_LISTED]:
            rows.append([label, f"``{point['pin']}``", f"{point['mode']} {point['corner']}",
                         f"{point['before']:.3f}", f"{point['bound']:.3f}"])
    table(lines, ["Check", "Endpoint", "Scene", "Slack", "After fill"], rows)

    failed = [scene for scene in scenes if min(scene["setup_bound"], scene["hold_bound"]) < 0]
    worst_setup = min(scenes, key=lambda scene: scene["setup_bound"])
    worst_hold = min(scenes, key=lambda scene: scene["hold_bound"])
    lines += [
        f"The lowest bound is {worst_setup['setup_bound']:+.3f} ns for setup ({worst_setup['mode']} "
        f"{worst_setup['corner']}) and {worst_hold['hold_bound']:+.3f} ns for hold ({worst_hold['mode']} "
        f"{worst_hold['corner']}), so the fill coupling "
        + ("fits inside the margin." if not failed else "does not fit inside the margin in every scene."), "",
        "The clock slew change at the register pins is listed but not added to the bound. Pin capacitance "
        "inside the cells and coupling between two signal wires through a fill shape are not counted.", "",
    ]
    text = "\n".join(lines)
    Path(args.output).write_text(text)

    with open(Path(args.output).with_suffix(".txt"), "w") as stream:
        stream.write("mode\tcorner\tcheck\tendpoint\tslack\tdata_bound\tafter_fill\n")
        for point in endpoints:
            stream.write(f"{point['mode']}\t{point['corner']}\t{'setup' if point['side'] == 'max' else 'hold'}\t"
                         f"{point['pin']}\t{point['before']:.4f}\t{point['data']:.4f}\t{point['bound']:.4f}\n")

    for scene in scenes:
        verdict = "FAIL" if scene in failed else "PASS"
        print(f"{verdict} {scene['mode']} {scene['corner']} setup {scene['setup']:.3f} -> {scene['setup_bound']:.3f} ns, "
              f"hold {scene['hold']:.3f} -> {scene['hold_bound']:.3f} ns, clock shift {scene['shift']:.3f} ns")
    return 1 if failed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Bounds the capacitance of the metal fill and its effect on slack.")
    commands = parser.add_subparsers(dest="command", required=True)

    bound = commands.add_parser("bound", help="print the bound per um from the extraction rules")
    bound.add_argument("--rules", required=True)

    spef = commands.add_parser("spef", help="write a copy of the parasitics with the bound added")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--lengths", required=True, help="the router's wire length report")
    spef.add_argument("--clock-nets", required=True, help="nets that carry a clock in the mode")
    spef.add_argument("--kind", choices=("data", "clock"), required=True)
    spef.add_argument("--rules", required=True)
    spef.add_argument("--output", required=True)

    report = commands.add_parser("report", help="bound the slack of every mode and corner")
    report.add_argument("--dir", required=True, help="folder of the timing results")
    report.add_argument("--rules", required=True)
    report.add_argument("--lengths", required=True)
    report.add_argument("--spef", required=True, help="parasitics for the check of capacitance per length")
    report.add_argument("--run", required=True, help="the sign-off run, as named in the summary")
    report.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.command == "bound":
            for case, found in read_bound(args.rules).items():
                print(f"{case}: {found['bound']:.2f} fF/um from {found['per_um']:.4f}, {found['table']}, "
                      f"line {found['line']}: {found['text']}")
        elif args.command == "spef":
            write_spef(args)
        else:
            sys.exit(write_report(args))
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
