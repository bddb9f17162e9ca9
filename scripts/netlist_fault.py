#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py  --  gate netlist copy with injected faults
# ============================================================================

import argparse
import fnmatch
import sys

from gate_netlist import TOKEN, Netlist, plain, read_directions


def pin_span(text, start, end, pin):
    """Start and end of the expression connected to a pin, inside one instance."""
    tokens = [match for match in TOKEN.finditer(text, start, end)]
    for index, token in enumerate(tokens):
        if token.group(0) == "." and tokens[index + 1].group(0) == pin and tokens[index + 2].group(0) == "(":
            depth = 0
            for closing in tokens[index + 2:]:
                if closing.group(0) == "(":
                    depth += 1
                elif closing.group(0) == ")":
                    depth -= 1
                    if depth == 0:
                        return tokens[index + 2].end(), closing.start()
    raise ValueError(f"pin {pin} is not connected")


def reference(net):
    """A net as written in a connection: an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def matching(netlist, pattern):
    found = [instance for name, instance in netlist.instances.items() if fnmatch.fnmatchcase(plain(name), pattern)]
    if not found:
        raise ValueError(f"no instance matches {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell models, for pin directions")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCES", "PIN", "VALUE"),
                        help="connect an input pin of every matching instance to 0 or 1")
    parser.add_argument("--stuck", nargs=4, action="append", default=[], metavar=("INSTANCE", "PIN", "BIT", "VALUE"),
                        help="hold one bit of an output pin at 0 or 1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.models))
    text = netlist.text
    edits = []
    wires = []
    cells = []

    for pattern, pin, value in args.tie:
        for instance in matching(netlist, pattern):
            start, end = pin_span(text, instance.start, instance.end, pin)
            edits.append((start, end, f"1'b{value}"))
            print(f"tie {plain(instance.name)} {pin} to {value}")

    for number, (pattern, pin, bit, value) in enumerate(args.stuck):
        instances = matching(netlist, pattern)
        if len(instances) != 1:
            raise ValueError(f"{pattern} matches {len(instances)} instances, not one")
        instance = instances[0]
        bits = instance.pins[pin]
        index = len(bits) - 1 - int(bit)
        net = bits[index]
        open_net = f"fault_open_{number}"

        # Rewrite the whole connection with the bit moved to an open wire,
        # and drive the old net from a tie cell
        nets = list(bits)
        nets[index] = open_net
        start, end = pin_span(text, instance.start, instance.end, pin)
        edits.append((start, end, "{" + ", ".join(reference(name) for name in nets) + "}"))
        tie_cell, tie_pin = ("sg13g2_tiehi", "L_HI") if value == "1" else ("sg13g2_tielo", "L_LO")
        wires.append(f" wire {open_net};\n")
        cells.append(f" {tie_cell} fault_tie_{number} (.{tie_pin}({reference(net)}));\n")
        print(f"stuck {plain(instance.name)} {pin}[{bit}] (net {plain(net)}) at {value}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    closing = text.rindex("endmodule")
    text = text[:closing] + "".join(cells) + text[closing:]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + "".join(wires) + text[first_wire:]

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"netlist_fault: {error}", file=sys.stderr)
        sys.exit(2)
