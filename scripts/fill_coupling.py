#!/usr/bin/env python3
# ============================================================================
# fill_coupling.py  --  metal fill capacitance from extraction against slack
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
WORST_LISTED = 5
LARGEST_LISTED = 10

# The body of the sign-off extraction script, line by line, which
# fill_extract.tcl repeats
SIGNOFF_EXTRACTION = [
    "read_db $::so::odb",
    "dict for {layer ohms} $::so::cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }",
    "define_process_corner -ext_model_index 0 X",
    "extract_parasitics -ext_model_file $::so::rules",
    "write_spef $::so::spef",
]

# Two extractions of one database with the same settings agree to the digit;
# this only absorbs the last printed digit
SAME_CAPACITANCE = 1e-6


class InputError(Exception):
    pass


def plain(name):
    """A net name without escapes, as SPEF and the timer spell it differently."""
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


# ============================================================================
# Extraction settings of the sign-off run
# ============================================================================

def tcl_words(text):
    """Words of a Tcl value that sign-off writes: one quoted word, or [list "a" "b" ...]."""
    inner = re.fullmatch(r"\[list ((?:\"(?:[^\"\\]|\\.)*\"\s*)*)\]", text)
    words = re.findall(r"\"((?:[^\"\\]|\\.)*)\"", inner.group(1) if inner else text)
    if not inner and not re.fullmatch(r"\"(?:[^\"\\]|\\.)*\"", text):
        raise ValueError(text)
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def write_settings(args):
    lines = read_text(args.script).split("\n")
    values = {}
    body = []
    inside = False
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"set ::so::(\w+) (.*)", line)
        if match and not inside:
            try:
                values[match.group(1)] = tcl_words(match.group(2))
            except ValueError:
                raise InputError(f"{args.script} line {number}: cannot read '{line}'") from None
        elif line.startswith("if {[catch {"):
            inside = True
        elif line.startswith("}") and inside:
            inside = False
        elif inside and line.strip():
            body.append(line.strip())
    if body != SIGNOFF_EXTRACTION:
        changed = next((line for line in body if line not in SIGNOFF_EXTRACTION), "a missing line")
        raise InputError(f"{args.script}: the sign-off extraction differs from the one this step repeats, at "
                         f"'{changed}'")
    for key in ("rules", "cuts"):
        if key not in values:
            raise InputError(f"{args.script}: no ::so::{key}")
    rules = values["rules"]
    cuts = values["cuts"]
    if len(rules) != 1 or len(cuts) % 2 or not cuts:
        raise InputError(f"{args.script}: rules or cut resistances not as expected")
    for word in rules + cuts:
        if not re.fullmatch(r"[\w./+-]+", word):
            raise InputError(f"{args.script}: '{word}' is not a plain word")
    for ohms in cuts[1::2]:
        try:
            float(ohms)
        except ValueError:
            raise InputError(f"{args.script}: cut resistance '{ohms}' is not a number") from None
    Path(args.output).write_text(f"set extraction_rules {rules[0]}\nset cut_resistance {{{' '.join(cuts)}}}\n")
    print(f"{args.output}: rules {rules[0]}, {len(cuts) // 2} cut layers")


# ============================================================================
# Parasitics
# ============================================================================

def spef_totals(path):
    """Header lines and the total capacitance of each net, in the file's unit, from a SPEF file."""
    names = {}
    header = {}
    totals = {}
    open_net = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                if open_net is not None:
                    raise InputError(f"{path} line {number}: net {open_net} has no *END")
                try:
                    if len(words) != 3:
                        raise ValueError
                    value = float(words[2])
                except ValueError:
                    raise InputError(f"{path} line {number}: cannot read '{line.strip()}'") from None
                open_net = plain(names.get(words[1], words[1]))
                if open_net in totals:
                    raise InputError(f"{path} line {number}: net {open_net} twice")
                totals[open_net] = value
            elif line.startswith("*END"):
                if open_net is None:
                    raise InputError(f"{path} line {number}: *END outside a net")
                open_net = None
            elif not totals and open_net is None:
                words = line.split()
                if re.fullmatch(r"\*\d+", words[0] if words else ""):
                    if len(words) != 2:
                        raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
                    names[words[0]] = words[1]
                elif words and words[0] in ("*C_UNIT", "*DIVIDER"):
                    header[words[0]] = line
    if open_net is not None:
        raise InputError(f"{path}: ends inside net {open_net}")
    if not totals:
        raise InputError(f"{path}: no *D_NET")
    for key in ("*C_UNIT", "*DIVIDER"):
        if key not in header:
            raise InputError(f"{path}: no {key}")
    return header, totals


def write_corner(args):
    """A copy of the extraction with the corner's capacitance scale and divider, as sign-off writes them."""
    raw, _ = spef_totals(args.raw)
    like, _ = spef_totals(args.like)
    if raw["*C_UNIT"].split() != ["*C_UNIT", "1", "PF"]:
        raise InputError(f"{args.raw}: capacitance unit is not 1 PF: {raw['*C_UNIT'].strip()}")
    replaced = {raw[key]: like[key] for key in raw}
    with open(args.raw) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                output.write(line)
                break
            output.write(replaced.get(line, line))
        for line in source:
            output.write(line)
    print(f"{args.output}: {like['*C_UNIT'].strip()}, {like['*DIVIDER'].strip()}")


def write_added(args):
    """Each net's capacitance without and with fill, once the extraction without fill matches sign-off's."""
    _, signoff = spef_totals(args.signoff)
    _, without = spef_totals(args.plain)
    _, filled = spef_totals(args.filled)
    for name, other in (("the sign-off parasitics", signoff), ("the extraction with fill", filled)):
        extra = sorted(set(other) ^ set(without))
        if extra:
            raise InputError(f"{len(extra)} nets differ between the extraction without fill and {name}, "
                             f"such as {extra[0]}")
    worst = max(without, key=lambda net: abs(without[net] - signoff[net]))
    if abs(without[worst] - signoff[worst]) > SAME_CAPACITANCE:
        raise InputError(f"net {worst}: {without[worst]:g} pF extracted without fill, {signoff[worst]:g} in the "
                         "sign-off parasitics, so the extraction does not repeat sign-off's")
    with open(args.output, "w") as output:
        output.write("net\twithout_pf\twith_pf\n")
        for net in sorted(without):
            output.write(f"{net}\t{without[net]:.6g}\t{filled[net]:.6g}\n")
    added = sum(filled.values()) - sum(without.values())
    if added <= 0:
        raise InputError(f"the fill adds {added:g} pF in all, so the extraction did not see it")
    print(f"{args.output}: {len(without)} nets as in sign-off, fill adds {added:.3f} pF in all")


def read_added(path):
    lines = read_text(path).split("\n")
    if lines[0] != "net\twithout_pf\twith_pf":
        raise InputError(f"{path}: not a table of net capacitances")
    added = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            added[fields[0]] = (float(fields[1]) * 1e3, float(fields[2]) * 1e3)
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read '{line}'") from None
    return added


def read_shapes(path):
    """Count and area in mm2 of the fill rectangles on each layer."""
    layers = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                x1, y1, x2, y2 = (int(word) for word in words[1:])
                if x2 <= x1 or y2 <= y1:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'") from None
            count, area = layers.get(words[0], (0, 0))
            layers[words[0]] = (count + 1, area + (x2 - x1) * (y2 - y1) * 1e-12)
    if not layers:
        raise InputError(f"{path}: no fill")
    return layers


# ============================================================================
# Results
# ============================================================================

def read_results(path, listed):
    """Worst slacks, endpoints and worst-path nets written by fill_coupling.tcl."""
    result = {"worst": {}, "endpoints": {"max": [], "min": []}, "listed": {}, "path": {},
              "scan": {"max": {}, "min": {}}}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3:
                result["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "endpoint" and len(fields) == 4:
                result["endpoints"][fields[1]].append((fields[2], float(fields[3])))
            elif fields[0] == "scan" and len(fields) == 4:
                result["scan"][fields[1]][fields[2]] = float(fields[3])
            elif fields[0] == "listed" and len(fields) == 4 and listed:
                result["listed"][(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "path" and fields[1] in ("max", "min") and len(fields) > 2:
                result["path"][fields[1]] = fields[2:]
            elif line.strip():
                raise ValueError
        except (IndexError, KeyError, ValueError):
            raise InputError(f"{path} line {number}: cannot read '{line}'") from None
    if set(result["worst"]) != {"max", "min"}:
        raise InputError(f"{path}: no worst setup or hold slack")
    if set(result["path"]) != {"max", "min"} or not all(result["endpoints"].values()):
        raise InputError(f"{path}: no worst setup or hold path")
    if not all(result["scan"].values()):
        raise InputError(f"{path}: no scan input paths")
    return result


def scene_result(mode, corner, folder):
    name = f"{mode}_{corner}"
    before = read_results(folder / f"before_{name}.txt", False)
    after = read_results(folder / f"after_{name}.txt", True)
    endpoints = []
    for side in ("max", "min"):
        for pin, slack in before["endpoints"][side]:
            if (side, pin) not in after["listed"]:
                raise InputError(f"{name}: endpoint {pin} has no slack with fill")
            endpoints.append({"mode": mode, "corner": corner, "side": side, "pin": pin,
                              "before": slack, "after": after["listed"][(side, pin)]})
    scan = {}
    for side in ("max", "min"):
        if set(before["scan"][side]) != set(after["scan"][side]):
            raise InputError(f"{name}: the scan input {side} paths end at other pins with fill")
        scan[side] = [(pin, slack, after["scan"][side][pin]) for pin, slack in before["scan"][side].items()]
    filled = [{"mode": mode, "corner": corner, "side": side, "pin": pin, "after": slack}
              for side in ("max", "min") for pin, slack in after["endpoints"][side]]
    return {"mode": mode, "corner": corner,
            "setup": before["worst"]["max"], "hold": before["worst"]["min"],
            "setup_after": after["worst"]["max"], "hold_after": after["worst"]["min"],
            "path": after["path"], "endpoints": endpoints, "filled": filled, "scan": scan}


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def net_rows(nets, added):
    rows = []
    for net in nets:
        if net not in added:
            # Port nets that end at the bond pad carry no wire, so nothing was extracted
            rows.append([f"``{net}``", "--", "--", "--"])
            continue
        without, filled = added[net]
        rows.append([f"``{net}``", f"{without:.2f}", f"{filled:.2f}", f"{filled - without:+.2f}"])
    return rows


def write_report(args):
    folder = Path(args.dir)
    added = read_added(args.added)
    shapes = read_shapes(args.shapes)
    settings = read_text(args.settings)
    rules = re.search(r"^set extraction_rules (\S+)$", settings, re.M)
    if not rules:
        raise InputError(f"{args.settings}: no extraction rules")
    scenes = [scene_result(mode, corner, folder) for mode in MODES for corner in CORNERS]
    endpoints = [point for scene in scenes for point in scene["endpoints"]]

    changes = sorted((filled - without, net) for net, (without, filled) in added.items())
    total_without = sum(without for without, _ in added.values())
    total_added = sum(change for change, _ in changes)
    relative = sorted((filled - without) / without for without, filled in added.values() if without > 0)
    fallen = [(change, net) for change, net in changes if change < 0]

    lines = [".. Generated by scripts/fill_coupling.py (make fill-coupling), do not edit", "",
             "Metal Fill Coupling", "===================", ""]
    lines += [
        f"Sign-off extracts the routed database of ``{args.run}``, which holds no metal fill. Here the fill "
        f"of ``{args.gds}`` (the kit's and the project's own, datatype 22) is added to a copy of that "
        "database as rectangles of the ground net, and the copy is extracted with sign-off's own rules "
        f"(``{Path(rules.group(1)).name}``), cut resistances and commands. The same extraction without "
        f"fill gives every one of the {len(added)} nets exactly the capacitance of the sign-off parasitics. "
        "Each corner's copy takes sign-off's capacitance scale for that corner. Every mode and corner is "
        "then timed, as sign-off loads it, once with the sign-off parasitics and once with the filled ones.",
        "",
        "The fill rectangles on each layer are counted below.", "",
    ]
    table(lines, ["Layer", "Rectangles", "Area (mm2)"],
          [[layer, f"{count}", f"{area:.3f}"] for layer, (count, area) in shapes.items()])

    lines += ["The worst slack of each scene without and with fill follows. Setup stands for every late check "
              "(setup, recovery, clock gating and output delay) and hold for every early one. Times are in ns.", ""]
    rows = []
    for scene in scenes:
        rows.append([scene["mode"], scene["corner"], f"{scene['setup']:.3f}", f"{scene['setup_after']:.3f}",
                     f"{scene['setup_after'] - scene['setup']:+.3f}", f"{scene['hold']:.3f}",
                     f"{scene['hold_after']:.3f}", f"{scene['hold_after'] - scene['hold']:+.3f}"])
    table(lines, ["Mode", "Corner", "Setup", "Setup with fill", "Change", "Hold", "Hold with fill", "Change"], rows)

    lines += [f"The {WORST_LISTED} worst setup and hold endpoints over every mode and corner follow.", ""]
    rows = []
    for side, label in (("max", "setup"), ("min", "hold")):
        worst = sorted((point for point in endpoints if point["side"] == side), key=lambda point: point["before"])
        for point in worst[:WORST_LISTED]:
            rows.append([label, f"``{point['pin']}``", f"{point['mode']} {point['corner']}",
                         f"{point['before']:.3f}", f"{point['after']:.3f}"])
    table(lines, ["Check", "Endpoint", "Scene", "Slack", "With fill"], rows)

    lines += [f"The {WORST_LISTED} worst setup and hold endpoints with fill follow.", ""]
    rows = []
    filled = [point for scene in scenes for point in scene["filled"]]
    for side, label in (("max", "setup"), ("min", "hold")):
        worst = sorted((point for point in filled if point["side"] == side), key=lambda point: point["after"])
        for point in worst[:WORST_LISTED]:
            rows.append([label, f"``{point['pin']}``", f"{point['mode']} {point['corner']}", f"{point['after']:.3f}"])
    table(lines, ["Check", "Endpoint", "Scene", "With fill"], rows)

    lines += ["The scan input paths, from the vin_r pins into the chain heads, are timed apart in both passes. "
              "Their worst setup and hold slack in each scene follows, over the eight chains, in ns.", ""]
    rows = []
    for scene in scenes:
        row = [scene["mode"], scene["corner"]]
        for side in ("max", "min"):
            pin, before, after = min(scene["scan"][side], key=lambda item: item[2])
            row += [f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"]
        rows.append(row)
    table(lines, ["Mode", "Corner", "Setup", "Setup with fill", "Change", "Hold", "Hold with fill", "Change"], rows)

    lines += [
        f"In all, the fill adds {total_added / 1e3:.2f} pF to the {total_without / 1e3:.1f} pF of the signal nets "
        f"({100 * total_added / total_without:.1f}%), before the corner scale. Half of the nets gain "
        f"{100 * statistics.median(relative):.1f}% or less, and 95% gain "
        f"{100 * relative[int(0.95 * (len(relative) - 1))]:.1f}% or less. "
        + (f"{len(fallen)} nets lose up to {-fallen[0][0]:.3f} fF, which was not studied further."
           if fallen else "No net loses capacitance."), "",
        f"The {LARGEST_LISTED} nets that gain most are listed below, in fF.", "",
    ]
    table(lines, ["Net", "Without fill", "With fill", "Added"],
          net_rows([net for _, net in reversed(changes[-LARGEST_LISTED:])], added))

    for side, label in (("max", "setup"), ("min", "hold")):
        key = "setup_after" if side == "max" else "hold_after"
        scene = min(scenes, key=lambda scene: scene[key])
        lines += [f"The nets of the worst {label} path with fill ({scene['mode']} {scene['corner']}, "
                  f"{scene[key]:+.3f} ns) are listed below in path order, in fF.", ""]
        table(lines, ["Net", "Without fill", "With fill", "Added"], net_rows(scene["path"][side], added))

    failed = [scene for scene in scenes if min(scene["setup_after"], scene["hold_after"]) < 0]
    worst_setup = min(scenes, key=lambda scene: scene["setup_after"])
    worst_hold = min(scenes, key=lambda scene: scene["hold_after"])
    lines += [
        f"With fill, the lowest slack is {worst_setup['setup_after']:+.3f} ns for setup ({worst_setup['mode']} "
        f"{worst_setup['corner']}) and {worst_hold['hold_after']:+.3f} ns for hold ({worst_hold['mode']} "
        f"{worst_hold['corner']}), so the fill coupling "
        + ("fits inside the margin." if not failed else "does not fit inside the margin in every scene."), "",
        "The fill is drawn as grounded metal. On the mask it floats, which couples less to ground but lets "
        "two signal wires couple through a fill shape; the extraction rules have no model of floating "
        "metal. For hold the grounded fill is no strict bound either, because it slows the data as well as the "
        "capture clock. Fill beside the pins inside standard cells is not counted, because the database holds their "
        "pins as abstracts, nor is the project's Activ and GatPoly fill under Metal1.", "",
    ]
    Path(args.output).write_text("\n".join(lines))

    for scene in scenes:
        verdict = "FAIL" if scene in failed else "PASS"
        print(f"{verdict} {scene['mode']} {scene['corner']} setup {scene['setup']:.3f} -> "
              f"{scene['setup_after']:.3f} ns, hold {scene['hold']:.3f} -> {scene['hold_after']:.3f} ns")
    return 1 if failed else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Extracted metal fill capacitance and its effect on slack.")
    commands = parser.add_subparsers(dest="command", required=True)

    settings = commands.add_parser("settings", help="rules and cut resistances of the sign-off extraction")
    settings.add_argument("--script", required=True, help="the sign-off run's extraction script")
    settings.add_argument("--output", required=True)

    corner = commands.add_parser("spef", help="a corner's copy of the extraction with fill")
    corner.add_argument("--raw", required=True, help="the extraction with fill")
    corner.add_argument("--like", required=True, help="sign-off's parasitics of the corner")
    corner.add_argument("--output", required=True)

    compare = commands.add_parser("added", help="each net's capacitance without and with fill")
    compare.add_argument("--signoff", required=True, help="sign-off's parasitics of one corner")
    compare.add_argument("--plain", required=True, help="the extraction without fill")
    compare.add_argument("--filled", required=True, help="the extraction with fill")
    compare.add_argument("--output", required=True)

    report = commands.add_parser("report", help="slack of every mode and corner without and with fill")
    report.add_argument("--dir", required=True, help="folder of the timing results")
    report.add_argument("--added", required=True)
    report.add_argument("--shapes", required=True)
    report.add_argument("--settings", required=True)
    report.add_argument("--run", required=True, help="the sign-off run, as named in the summary")
    report.add_argument("--gds", required=True, help="the filled GDS, as named in the summary")
    report.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.command == "settings":
            write_settings(args)
        elif args.command == "spef":
            write_corner(args)
        elif args.command == "added":
            write_added(args)
        else:
            sys.exit(write_report(args))
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
