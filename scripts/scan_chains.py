#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  --  scan chains traced through a gate netlist
# ============================================================================

import argparse
import fnmatch
import sys

from gate_netlist import Netlist, plain, read_directions

SCAN_FLOPS = "sg13g2_sdfrbp*"
PASS_CELLS = {"sg13g2_buf_*": False, "sg13g2_dlygate*": False, "sg13g2_inv_*": True}
INPUT_PAD = "sg13g2_IOPadIn"


def passing(cell):
    """Whether a cell passes the chain on, and whether it inverts."""
    for pattern, inverts in PASS_CELLS.items():
        if fnmatch.fnmatch(cell, pattern):
            return True, inverts
    return False, False


def trace(netlist, chain, scan_in_port, scan_out_instance):
    """Flops from the scan output back to the scan input, and the inversions on the way."""
    instance = netlist.instances.get("\\" + scan_out_instance)
    if instance is None:
        raise ValueError(f"chain {chain}: no scan output {scan_out_instance}")
    net = instance.pins["A"][0]
    flops = []
    inverted = False
    seen = set()
    while True:
        if net not in netlist.drivers:
            raise ValueError(f"chain {chain}: net {plain(net)} has no driver")
        driver, pin, _ = netlist.drivers[net]
        if driver is None:
            raise ValueError(f"chain {chain}: reaches the port {net} without its input pad")
        if driver.name in seen:
            raise ValueError(f"chain {chain}: loops at {plain(driver.name)}")
        seen.add(driver.name)

        if fnmatch.fnmatch(driver.cell, SCAN_FLOPS) and pin == "Q":
            flops.append(plain(driver.name))
            net = driver.pins["SCD"][0] if driver.pins.get("SCD") else None
            if net is None or "'" in net:
                raise ValueError(f"chain {chain}: scan input of {plain(driver.name)} is {net}")
            continue

        passes, inverts = passing(driver.cell)
        if passes:
            inverted ^= inverts
            net = driver.pins["A"][0]
            continue

        if driver.cell == INPUT_PAD and driver.pins["pad"][0] == scan_in_port:
            flops.reverse()
            return flops, inverted

        raise ValueError(f"chain {chain}: reaches {driver.cell} {plain(driver.name)} pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell models, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="simulator arguments file to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.models))
    scan_flops = {plain(name) for name, instance in netlist.instances.items()
                  if fnmatch.fnmatch(instance.cell, SCAN_FLOPS)}

    problems = []
    chained = {}
    lines = []
    plusargs = [f"+chains={args.chains}"]
    for chain in range(args.chains):
        try:
            flops, inverted = trace(netlist, chain, f"vin_r[{chain}]", f"u_scan_tie[{chain}].u_buffer")
        except ValueError as error:
            problems.append(str(error))
            continue
        for flop in flops:
            if flop in chained:
                problems.append(f"{flop} is on chains {chained[flop]} and {chain}")
            chained[flop] = chain
        plusargs.append(f"+chain_length_{chain}={len(flops)}")
        plusargs.append(f"+chain_inverted_{chain}={int(inverted)}")
        lines.append(f"chain {chain}  length {len(flops):5d}  inverted {int(inverted)}  first {flops[0]}  last {flops[-1]}")

    unchained = sorted(scan_flops - set(chained))
    for flop in unchained[:20]:
        problems.append(f"{flop} is on no chain")
    if len(unchained) > 20:
        problems.append(f"{len(unchained) - 20} more scan flops are on no chain")

    lines.append(f"scan flops {len(scan_flops)}  on chains {len(chained)}")
    lines.extend(f"FAIL {problem}" for problem in problems)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
