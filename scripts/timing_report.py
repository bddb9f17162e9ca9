#!/usr/bin/env python3
# ============================================================================
# timing_report.py  --  hand-off timing report of a sign-off run
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}

LOOP_PARTS = (
    ("region", "Region hysteresis"),
    ("class", "Class decision"),
    ("address", "Coefficient SRAM address"),
    ("coefficient", "Coefficient read"),
)

PORT_GROUPS = (
    ("input_bus", "Input pixel bus", "vin_r[0]", "input"),
    ("output_bus", "Output pixel bus", "vout_r[0]", "output"),
    ("spi_input", "SPI inputs", "spi_mosi", "input"),
    ("spi_output", "SPI output", "spi_miso", "output"),
)

CLOCKS = ("clk_core", "clk_vin", "clk_spi")

EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                      "set_clock_groups", "set_disable_timing")

# Where each exception of the constraints is proven or asserted, by its -from,
# -through and -to objects: the crossing entries of the sign-off configuration, by the
# start of their register names, and the simulations that exercise the
# crossing. An exception missing here stops the report, so that a new one
# gets its proof named.
PROOFS = {
    ("rst_n", "", ""): (["rst_n"], ["tb/admiral_tb_resets.svh", "tests/netlist/reset_tb.sv"]),
    ("$vin_to_core", "", "clk_core"): (["u_core.u_vin_fifo."], ["tb/admiral_tb_video.svh"]),
    ("$core_to_vin", "", "clk_vin"): (["u_core.u_vin_fifo.", "u_core.u_reg_file.ctrl_reg"],
                                      ["tb/admiral_tb_video.svh", "tb/admiral_tb_resets.svh"]),
    ("$spi_to_core", "", "clk_core"): (["u_core.u_spi_slave.req_"], ["tb/admiral_tb_spi.svh"]),
    ("$core_to_spi", "", "clk_spi"): (["u_core.u_reg_file.rsp_"], ["tb/admiral_tb_spi.svh"]),
}

# Exceptions that no crossing entry covers, with the argument that proves
# them and the simulations that exercise the paths
SCAN_DATA = ("scan_en is 0 by case analysis in func and bist, so the scan data pins are not sampled; the same "
             "paths are timed in shift against clk_core")
ARGUED = {
    ("clk_vin clk_spi", "", "$scan_core"): (SCAN_DATA, ["tests/netlist/scan_shift_tb.sv"]),
    ("clk_core", "", "$scan_other"): (SCAN_DATA, ["tests/netlist/scan_shift_tb.sv"]),
    ("scan_en", "", "clk_vin clk_spi"): (
        "the clk_vin and clk_spi registers run on clk_core only in shift, which times their scan enable",
        ["tests/netlist/scan_shift_tb.sv"]),
    ("$bist_flags", "", "vout_de vout_hs"): (
        "test_mode is 00 by case analysis in func, so bist_mode is 0 and the pins carry the core's vout_de and "
        "vout_hs whatever the flags do; the netlist equals the RTL by the sign-off equivalence check",
        ["tb/admiral_tb_monitor.svh", "tests/netlist/bist_tb.sv"]),
}


class InputError(Exception):
    pass


# ============================================================================
# Scene records
# ============================================================================

class TimingPath:
    def __init__(self, fields, where):
        if len(fields) < 8:
            raise InputError(f"{where}: a path needs rank, slack, start, end, clocks and kind: {fields}")
        self.rank = int(fields[0])
        self.slack = number(fields[1], where)
        self.start, self.end = fields[2], fields[3]
        self.launch, self.capture, self.kind = fields[4], fields[5], fields[6]
        self.cells = fields[7].split() if len(fields) > 7 else []


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}") from None


def read_scene(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    scene = {"paths": {"setup": [], "hold": []}, "scan": {"setup": None, "hold": None}, "slack": {}, "worst": {},
             "clocks": {}}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind, rest = fields[0], fields[1:]
        if kind == "scene":
            scene["mode"], scene["corner"], scene["db"], scene["spef"] = rest[:4]
        elif kind == "slack":
            scene["slack"][rest[0]] = number(rest[1], where)
        elif kind in ("setup", "hold"):
            scene["paths"][kind].append(TimingPath(rest, where))
        elif kind in ("scan_setup", "scan_hold"):
            check = kind.removeprefix("scan_")
            if rest == ["none"]:
                scene["scan"][check] = scene["scan"][check] or []
            else:
                scene["scan"][check] = (scene["scan"][check] or []) + [TimingPath(rest, where)]
        elif kind.startswith(("loop_", "port_")):
            scene["worst"][kind] = None if rest == ["none"] else TimingPath(rest, where)
        elif kind == "clock":
            if rest[2:] == ["none"]:
                scene["clocks"][rest[0]] = None
            elif len(rest) == 6:
                scene["clocks"][rest[0]] = {"count": int(rest[1]), "min": number(rest[2], where), "min_pin": rest[3],
                                            "max": number(rest[4], where), "max_pin": rest[5]}
            else:
                raise InputError(f"{where}: unparsed clock record: {line}")
        else:
            raise InputError(f"{where}: unknown record {kind!r}")
    missing = [name for name in ("mode", "corner") if name not in scene]
    missing += [f"slack {check}" for check in ("setup", "hold") if check not in scene["slack"]]
    missing += [f"loop_{part}_{check}" for part, _ in LOOP_PARTS for check in ("setup", "hold")
                if f"loop_{part}_{check}" not in scene["worst"]]
    missing += [f"port_{group}_{check}" for group, *_ in PORT_GROUPS for check in ("setup", "hold")
                if f"port_{group}_{check}" not in scene["worst"]]
    if not scene["paths"]["setup"] or not scene["paths"]["hold"]:
        missing.append("worst paths")
    missing += [f"scan_{check} record" for check in ("setup", "hold") if scene["scan"][check] is None]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return scene


# ============================================================================
# Text helpers
# ============================================================================

def short_name(name):
    """A layout name without the synthesis suffix of its register cell."""
    return re.sub(r"\$_[A-Z0-9_]*_(?=/|$)", "", name)


def literal(text):
    return f"``{text}``" if text else ""


def cell_list(cells, most=8):
    """sg13g2_dlygate4sd3_1 four times in a row as dlygate4sd3_1 x4."""
    groups = []
    for cell in cells:
        name = cell.removeprefix("sg13g2_")
        if groups and groups[-1][0] == name:
            groups[-1][1] += 1
        else:
            groups.append([name, 1])
    words = [name if count == 1 else f"{name} x{count}" for name, count in groups]
    if not words:
        return "(direct)"
    if len(words) > most:
        words = words[:3] + ["..."] + words[-3:] + [f"({len(cells)} cells)"]
    return " ".join(words)


def slack(value):
    return f"{value:+.3f}"


def table(intro, header, rows, widths=None):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def section(title, underline):
    return [title, underline * len(title), ""]


def check_name(path):
    return {"max_delay": "max delay", "output": "output delay"}.get(path.kind, path.kind)


# ============================================================================
# Port budgets and exceptions
# ============================================================================

def port_budget(limits, sample, direction, mode):
    """The locked limits' delay window and load of a port in one mode."""
    for entry in limits.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(sample, entry["name"]):
            window = entry.get(f"{direction}_ns")
            if window is None:
                continue
            text = f"{direction} delay {window[0]:g} to {window[1]:g} ns"
            if direction == "output" and "load_ff" in entry:
                text += f", {entry['load_ff'] / 1000:g} pF"
            return text
    raise InputError(f"no {direction} budget for {sample} in mode {mode} in the locked limits")


def mode_condition(condition):
    """The modes for which an 'if' of the constraints can hold. Of a condition
    joined by &&, only the parts that test $mode are read."""
    held = set(MODES)
    for part in condition.split("&&"):
        if "$mode" not in part:
            continue
        modes = set()
        for mode in MODES:
            text = part.replace("$mode", mode)
            match = re.fullmatch(r'\s*(\w+)\s+(eq|ne)\s+"(\w+)"\s*', text)
            inside = re.fullmatch(r"\s*(\w+)\s+in\s+\{([\w\s]+)\}\s*", text)
            if match:
                equal = match[1] == match[3]
                if equal == (match[2] == "eq"):
                    modes.add(mode)
            elif inside:
                if inside[1] in inside[2].split():
                    modes.add(mode)
            else:
                raise InputError(f"unparsed mode condition: {condition}")
        held &= modes
    return held


def read_exceptions(files):
    """(file, line, command, modes, comment) of every timing exception."""
    found = []
    for path in map(Path, files):
        if not path.is_file():
            raise InputError(f"{path}: missing")
        comment, stack = [], []
        for line_number, raw in enumerate(path.read_text().splitlines(), 1):
            line = raw.strip()
            if not line:
                comment = []
                continue
            if line.startswith("#"):
                text = line.lstrip("#").strip()
                if text and not text.startswith("="):
                    comment.append(text)
                continue
            opened = re.match(r"if\s+\{(.*)\}\s*\{$", line)
            if opened:
                stack.append(mode_condition(opened[1]) if "$mode" in opened[1] else set(MODES))
                continue
            if line.endswith("{") and not line.startswith("switch"):
                stack.append(set(MODES))
                continue
            if line == "}":
                if stack:
                    stack.pop()
                continue
            if line.split()[0] in EXCEPTION_COMMANDS:
                modes = set(MODES)
                for held in stack:
                    modes &= held
                found.append((str(path), line_number, line, modes, " ".join(comment)))
    return found


def objects(command, option):
    """The objects of -from or -to: a variable, or the names of a get_ query."""
    found = re.search(option + r"\s+(?:(\$\w+)|\[get_(?:ports|clocks|cells|pins)\s+(?:\{([^}]*)\}|(\S+?))\])", command)
    if not found:
        return ""
    return found[1] or " ".join((found[2] or found[3]).split())


def proof_of(command, crossings):
    """The crossing entries and simulations behind one exception, or the
    argument that proves it."""
    key = (objects(command, "-from"), objects(command, "-through"), objects(command, "-to"))
    if key in ARGUED:
        argument, tests = ARGUED[key]
        for test in tests:
            if not Path(test).is_file():
                raise InputError(f"{test}: missing, named as the test of: {command}")
        return f"{argument}; exercised in {', '.join(literal(test) for test in tests)}"
    if key not in PROOFS:
        raise InputError(f"no proof is named for the exception: {command}")
    prefixes, tests = PROOFS[key]
    entries = [entry for entry in crossings
               if any(name.startswith(prefix) for name in entry.get("from", []) for prefix in prefixes)]
    if not entries:
        raise InputError(f"no crossing entry of the sign-off configuration covers: {command}")
    for test in tests:
        if not Path(test).is_file():
            raise InputError(f"{test}: missing, named as the test of: {command}")
    schemes = sorted({entry["scheme"] for entry in entries})
    names = sorted({name.rstrip("*") for entry in entries for name in entry["from"]})
    plural = "entry" if len(entries) == 1 else "entries"
    return (f"{len(entries)} crossing {plural} ({', '.join(schemes)}) from {', '.join(literal(name) for name in names)} "
            f"in ``signoff/admiral_common.toml``, checked by the sign-off crossing check; "
            f"exercised in {', '.join(literal(test) for test in tests)}")


# ============================================================================
# Report
# ============================================================================

def same_as(scenes, mode, other, select):
    return all(select(scenes[(mode, corner)]) == select(scenes[(other, corner)]) for corner in CORNERS)


def path_key(path):
    return None if path is None else (path.slack, path.start, path.end)


def run_name(args):
    """The run as the text names it: its label, or the commit alone. Folders
    of the machine that made the report are never named."""
    return args.label or f"at commit {args.commit}"


def write_report(args, scenes, limits, crossings, exceptions):
    lines = [
        ".. Generated by scripts/timing_report.py, do not edit",
        f".. Command: {args.command}",
        f".. Run: {run_name(args)}",
        f".. Commit: {args.commit}",
        "",
        "=========================",
        "Admiral-SCL Timing Report",
        "=========================",
        "",
    ]

    # Design and scope
    lines += section("1. Design and Analysis", "=")
    lines += [
        "Admiral-SCL is one flat level, ``admiral``, timed in three modes (func, shift and bist) at the",
        "slow and the fast corner of the PDK. Every figure below was measured with OpenROAD on the routed",
        f"database of sign-off {run_name(args)}, with that run's extracted parasitics of each corner,",
        "one corner in each timer session, the mode's own constraints, propagated clocks and on-chip",
        "variation from the constraints' derates. Slacks are in ns, and a negative slack is a violation.",
        "",
    ]

    # Worst slack
    lines += section("2. Worst Slack", "=")
    rows = [[mode, CORNERS[corner].split()[0], slack(scenes[(mode, corner)]["slack"]["setup"]),
             slack(scenes[(mode, corner)]["slack"]["hold"])] for mode in MODES for corner in CORNERS]
    lines += table("The worst setup and hold slack of each mode and corner is given below.",
                   ["Mode", "Corner", "Setup (ns)", "Hold (ns)"], rows, [20, 20, 30, 30])
    worst_setup = min(scene["slack"]["setup"] for scene in scenes.values())
    worst_hold = min(scene["slack"]["hold"] for scene in scenes.values())
    verdict = "met" if worst_setup >= 0 and worst_hold >= 0 else "not met"
    lines += [f"Setup and hold are {verdict} in every mode and corner (worst setup {slack(worst_setup)} ns,",
              f"worst hold {slack(worst_hold)} ns). These figures cover every endpoint, the scan data pins included.", ""]

    # Worst paths
    lines += section("3. Worst Paths", "=")
    lines += [
        "Each table lists the five worst setup and the five worst hold endpoints of one mode and corner.",
        "In func and bist scan_en is 0, so the scan data pins (SCD) are never sampled, and the paths into them",
        "are left out here. The scan inputs are given in section 4, and the scan paths are timed in shift.",
        "The cells are those between the launching and the capturing register or port, in path order, with",
        "repeats counted. A check named max delay is one of the exceptions of section 8.",
        "",
    ]
    index = 0
    paths_of = lambda scene: [path_key(path) for check in ("setup", "hold") for path in scene["paths"][check]]
    for mode in MODES:
        if mode != "func" and same_as(scenes, mode, "func", paths_of):
            lines += [f"Mode {mode} gives the same worst paths and slack as func at both corners.", ""]
            continue
        for corner in CORNERS:
            index += 1
            scene = scenes[(mode, corner)]
            lines += section(f"3.{index} {mode}, {CORNERS[corner]}", "-")
            rows = []
            for check in ("setup", "hold"):
                for path in scene["paths"][check]:
                    rows.append([check, path.rank, slack(path.slack), literal(short_name(path.start)),
                                 literal(short_name(path.end)), check_name(path), cell_list(path.cells)])
            lines += table(f"The worst paths of {mode} at the {corner} corner are listed below.",
                           ["Check", "Rank", "Slack (ns)", "Start", "End", "Kind", "Cells"],
                           rows, [7, 5, 8, 24, 24, 8, 24])

    # Scan inputs
    lines += section("4. Scan Inputs", "=")
    lines += [
        "Scan chain k starts at the vin_r[k] pin, whose pad also feeds the input capture register. The",
        "paths from the input pins into the scan data pins of the chain heads are given below, with the",
        "worst of each mode and corner and the clocks that launch and capture it. In shift they are timed",
        "against clk_core with the tester's port delays. In func and bist scan_en is 0, so they carry no",
        "data. A chain head on clk_vin is timed there as its data input is, against the bus's input",
        "delays, for setup and hold. A head on another clock keeps only the bound of the shift period",
        "that the constraints give every scan path between clocks, with no hold check.",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            scan = scenes[(mode, corner)]["scan"]
            for check in ("setup", "hold"):
                paths = scan[check]
                if not paths:
                    rows.append([mode, corner, check, "not timed", 0, "", "", ""])
                    continue
                worst = paths[0]
                rows.append([mode, corner, check, slack(worst.slack), len(paths), literal(short_name(worst.start)),
                             literal(short_name(worst.end)), f"{worst.launch} to {worst.capture}"])
    lines += table("The worst scan input path of each mode, corner and check is listed below. Paths counts the "
                   "chain heads that are timed, one path each.",
                   ["Mode", "Corner", "Check", "Slack (ns)", "Paths", "Start", "End", "Clocks"], rows,
                   [8, 7, 7, 9, 7, 14, 30, 18])

    # Class loop
    lines += section("5. Class Loop", "=")
    lines += [
        "The class loop closes in one core cycle: the left and region registers of",
        "``u_core.u_class_decision`` give the class, which returns into them and drives the",
        "coefficient SRAM address pins (``A_ADDR``) in the same cycle. The paths were found by query from",
        "the clock pins of the class decision's registers to their data pins and to the address pins of",
        "both coefficient SRAMs. The coefficient read from the SRAM clock to its register is listed with them.",
        "",
    ]
    shown = ["func"] + [mode for mode in ("bist",)
                        if not same_as(scenes, mode, "func",
                                       lambda scene: [path_key(scene["worst"][f"loop_{part}_{check}"])
                                                      for part, _ in LOOP_PARTS for check in ("setup", "hold")])]
    rows = []
    for mode in shown:
        for corner in CORNERS:
            scene = scenes[(mode, corner)]
            for part, title in LOOP_PARTS:
                setup = scene["worst"][f"loop_{part}_setup"]
                hold = scene["worst"][f"loop_{part}_hold"]
                if setup is None or hold is None:
                    raise InputError(f"{mode} {corner}: no path for the class loop part {part}")
                rows.append([title, mode, corner, slack(setup.slack), slack(hold.slack),
                             literal(short_name(setup.start)), literal(short_name(setup.end)), cell_list(setup.cells)])
    lines += table("The worst slack of each part of the loop is given below, with the worst setup path.",
                   ["Part", "Mode", "Corner", "Setup (ns)", "Hold (ns)", "Setup start", "Setup end", "Cells"],
                   rows, [14, 6, 6, 8, 8, 20, 20, 18])
    if "bist" not in shown:
        lines += ["Mode bist gives the same paths and slack as func. In shift the loop is timed at the shift "
                  "period, and its slack is larger.", ""]

    # Clocks
    lines += section("6. Clocks", "=")
    lines += [
        "Insertion is the rising arrival at the clock pin of every register and SRAM of a clock, measured",
        "from the clock's port without the OCV derates, so the clock pad is included. Skew is the spread",
        "of those arrivals over the whole clock.",
        "",
    ]
    rows = []
    clock_modes = [mode for mode in MODES
                   if mode == "func" or not same_as(scenes, mode, "func", lambda scene: scene["clocks"])]
    for mode in clock_modes:
        for corner in CORNERS:
            clocks = scenes[(mode, corner)]["clocks"]
            if "clk_core" not in clocks:
                raise InputError(f"{mode} {corner}: no arrivals of clk_core")
            for clock in CLOCKS:
                figures = clocks.get(clock)
                if figures is None:
                    continue
                rows.append([clock, mode, corner, figures["count"], f"{figures['min']:.3f}", f"{figures['max']:.3f}",
                             f"{figures['max'] - figures['min']:.3f}", literal(short_name(figures["max_pin"]))])
    lines += table("The insertion and skew of each clock are given below for each mode. In shift every register "
                   "is on clk_core.",
                   ["Clock", "Mode", "Corner", "Pins", "Min (ns)", "Max (ns)", "Skew (ns)", "Latest pin"],
                   rows, [9, 6, 6, 6, 8, 8, 8, 30])
    if "bist" not in clock_modes:
        lines += ["Mode bist gives the same clock figures as func.", ""]
    rows = []
    for corner in CORNERS:
        for mode in [mode for mode in clock_modes if mode != "shift"]:
            clocks = scenes[(mode, corner)]["clocks"]
            pad, launch = clocks.get("clk_vout_pad"), clocks.get("clk_vout_registers")
            if pad is None or launch is None:
                raise InputError(f"{mode} {corner}: no clk_vout pad or output register arrivals")
            rows.append([mode, corner, f"{pad['max']:.3f}", launch["count"], f"{launch['min']:.3f}",
                         f"{launch['max']:.3f}", f"{pad['max'] - launch['max']:.3f} to {pad['max'] - launch['min']:.3f}"])
    lines += table("clk_vout is clk_core forwarded through its own output pad. Its arrival at the pad input is "
                   "compared below with the clock arrival at the registers that launch the output bus.",
                   ["Mode", "Corner", "Pad input (ns)", "Registers", "Min (ns)", "Max (ns)", "Pad after registers (ns)"],
                   rows)

    # Ports
    lines += section("7. Port Timing", "=")
    rows = []
    port_modes = [mode for mode in MODES if mode == "func" or not same_as(
        scenes, mode, "func", lambda scene: [path_key(path) for key, path in sorted(scene["worst"].items())
                                             if key.startswith("port_")])]
    for mode in port_modes:
        for group, title, sample, direction in PORT_GROUPS:
            budget = port_budget(limits, sample, direction, mode)
            cells = []
            for corner in CORNERS:
                scene = scenes[(mode, corner)]
                for check in ("setup", "hold"):
                    path = scene["worst"][f"port_{group}_{check}"]
                    cells.append(slack(path.slack) if path else "none")
            worst = scenes[(mode, "slow")]["worst"][f"port_{group}_setup"]
            rows.append([title, mode, budget, *cells, literal(short_name(worst.end if direction == "input" else worst.start))
                         if worst else ""])
    lines += table("The worst slack of each interface against its budget in the locked limits is given below. "
                   "The budget is the port delay that the mode's constraints set against the interface's clock.",
                   ["Interface", "Mode", "Budget", "Setup slow", "Hold slow", "Setup fast", "Hold fast",
                    "Worst setup pin"], rows, [12, 6, 20, 8, 8, 8, 8, 22])
    if "bist" not in port_modes:
        lines += ["Mode bist gives the same port figures as func.", ""]
    output_start = scenes[("func", "slow")]["worst"]["port_output_bus_setup"]
    if output_start and "u_mbist." in output_start.start:
        lines += [
            f"In func the worst output setup path starts at ``{short_name(output_start.start)}``, although "
            "bist_mode is 0 by case analysis there. The select is decoded from the test_mode pins, and synthesis "
            "builds the multiplexers of vout_hs and vout_de as a sum of products with a consensus term (the "
            "inverted BIST flag and the core's signal) that has no select input, so the constant cannot block "
            "that term. With the select at 0 the pin follows the core's signal whatever the flag does, so the "
            "path is false, but it is timed and met, since no formal proof or testbench assertion for a false "
            "path inside one clock is made.", ""]

    # Exceptions
    lines += section("8. Timing Exceptions", "=")
    rows = [[literal(command), ", ".join(mode for mode in MODES if mode in modes) or "layout only",
             comment or "(no comment)",
             proof_of(command, crossings), f"``{file}``:{line}"]
            for file, line, command, modes, comment in exceptions]
    lines += table("Every timing exception of the constraints is listed below with the comment that gives its "
                   "reason, quoted, and where the crossing behind it is proven. Layout only marks an exception of "
                   "the flow mode alone, the func mode with scan_en free that the layout is repaired in.",
                   ["Exception", "Modes", "Reason", "Proof", "Source"], rows, [24, 8, 26, 30, 12])
    return "\n".join(lines) + "\n"


def write_excerpt(args, scenes):
    lines = [
        ".. Generated by scripts/timing_report.py, do not edit",
        f".. Command: {args.command}",
        f".. Run: {run_name(args)}",
        f".. Commit: {args.commit}",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                for path in scenes[(mode, corner)]["paths"][check]:
                    rows.append([mode, corner, check, path.rank, slack(path.slack), literal(short_name(path.start)),
                                 literal(short_name(path.end))])
    lines += table("The five worst functional setup and hold paths of each mode and corner are listed below "
                   "(in func and bist without the scan data pins).",
                   ["Mode", "Corner", "Check", "Rank", "Slack (ns)", "Start", "End"], rows, [7, 7, 7, 5, 9, 32, 33])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off timing report from the timer's records.")
    parser.add_argument("--run", required=True, help="sign-off run folder that the timer read, never printed")
    parser.add_argument("--scenes", nargs="+", required=True, help="timing_MODE_CORNER.tsv of each session")
    parser.add_argument("--limits", required=True, help="locked limits with the port budgets")
    parser.add_argument("--config", required=True, help="sign-off configuration with the crossing entries")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraint files")
    parser.add_argument("--label", help="name of the run in the text, the commit by default")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--excerpt", help="reStructuredText excerpt of the worst paths for a run record")
    args = parser.parse_args()

    try:
        scenes = {}
        for file in map(Path, args.scenes):
            scene = read_scene(file)
            scenes[(scene["mode"], scene["corner"])] = scene
        missing = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in scenes]
        if missing:
            raise InputError(f"no records of {', '.join(missing)}")
        for path in (Path(args.limits), Path(args.config)):
            if not path.is_file():
                raise InputError(f"{path}: missing")
        limits = tomllib.loads(Path(args.limits).read_text())
        crossings = tomllib.loads(Path(args.config).read_text()).get("crossing", [])
        exceptions = read_exceptions(args.sdc)
        if not exceptions:
            raise InputError("no timing exception found in the constraints")
        text = write_report(args, scenes, limits, crossings, exceptions)
    except (InputError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    if args.excerpt:
        Path(args.excerpt).write_text(write_excerpt(args, scenes))
    for mode in MODES:
        for corner in CORNERS:
            scene = scenes[(mode, corner)]
            print(f"{mode:6s} {corner:5s} setup {slack(scene['slack']['setup'])} ns  hold {slack(scene['slack']['hold'])} ns")


if __name__ == "__main__":
    main()
