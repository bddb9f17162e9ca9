#!/usr/bin/env python3
# ============================================================================
# scan_order.py  --  scan chain membership and order from placement
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

import numpy as np

from flowsettings import Layout, read_lef_sizes, read_settings

SCAN_FLOP = "sg13g2_sdf*"
REPEATER = ("sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "L_HI", "L_LO"}
STRIP = 40.0
SLACK = 3
LONG_HOP = 400.0
LONG_WEIGHT = 10.0


class OrderError(Exception):
    pass


# ============================================================================
# Netlist of the placed DEF
# ============================================================================

class Placed:
    def __init__(self, def_file, lef_files):
        self.layout = Layout(def_file)
        self.sizes = read_lef_sizes(lef_files)
        text = Path(def_file).read_text()
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S).group(1)
        self.raw = {Layout._plain(name): name for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", section, re.M)}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        for net, terms in self.layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def center(self, inst):
        master, x, y, orient, _ = self.layout.components[inst]
        if x is None:
            raise OrderError(f"{inst} is not placed")
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def is_repeater(self, inst):
        return any(fnmatch.fnmatch(self.master(inst), pattern) for pattern in REPEATER)

    def port_net(self, port):
        for net, terms in self.layout.nets.items():
            if ("PIN", port) in terms:
                return net
        raise OrderError(f"no net on port {port}")

    def port_of(self, net):
        return next((pin for kind, pin in self.layout.nets.get(net, []) if kind == "PIN"), None)

    def pad_of(self, port):
        for inst, _ in self.loads.get(self.port_net(port), []) + [self.driver.get(self.port_net(port), ("", ""))]:
            if inst and self.master(inst).startswith("sg13g2_IOPad"):
                return inst
        raise OrderError(f"no pad cell on port {port}")

    def forward(self, net):
        """The nets that a net reaches through repeaters."""
        found, todo = [], [net]
        while todo:
            current = todo.pop()
            found.append(current)
            for inst, _ in self.loads.get(current, []):
                if self.is_repeater(inst):
                    todo += [n for p, n in self.pins[inst].items() if p in OUTPUT_PINS]
        return found

    def backward(self, net):
        """The first driver behind a net that is not a repeater."""
        for _ in range(20):
            if net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if not self.is_repeater(inst):
                return inst, pin
            net = self.pins[inst]["A"]
        return None


# ============================================================================
# Chain ends
# ============================================================================

def chain_heads(placed, chains):
    """The capture register behind each scan input pad, which is also the
    first flop that its scan data pin reaches."""
    heads = []
    for chain in range(chains):
        pad = placed.pad_of(f"vin_r[{chain}]")
        nets = placed.forward(placed.pins[pad]["p2c"])
        flops = [inst for net in nets for inst, pin in placed.loads.get(net, [])
                 if pin == "D" and fnmatch.fnmatch(placed.master(inst), SCAN_FLOP)]
        if len(flops) != 1:
            raise OrderError(f"vin_r[{chain}] captures into {len(flops)} registers, not 1")
        heads.append(flops[0])
    return heads


def chain_tails(placed, chains):
    """The shift mux in front of each scan output pad, and the functional
    output register that the mux selects outside shift."""
    tails, muxes = [None] * chains, [None] * chains
    for inst in placed.layout.components:
        if not re.fullmatch(r"u_scan_tie\[\d+\]\.u_buffer", inst):
            continue
        for mux, pin in placed.loads.get(placed.pins[inst]["X"], []):
            port = None
            for net in placed.forward(placed.pins[mux]["X"]):
                for load, load_pin in placed.loads.get(net, []):
                    if load_pin == "c2p":
                        port = placed.port_of(placed.pins[load].get("pad"))
            match = re.fullmatch(r"vout_r\[(\d+)\]", port or "")
            if not match:
                continue
            chain = int(match.group(1))
            other = "A0" if pin == "A1" else "A1"
            source = placed.backward(placed.pins[mux][other])
            if source is None or source[1] != "Q" or not fnmatch.fnmatch(placed.master(source[0]), SCAN_FLOP):
                raise OrderError(f"vout_r[{chain}]: the shift mux {mux} selects no output register")
            tails[chain], muxes[chain] = source[0], mux
    missing = [chain for chain in range(chains) if tails[chain] is None]
    if missing:
        raise OrderError(f"no shift mux found for chains {missing}")
    return tails, muxes


# ============================================================================
# Membership and order
# ============================================================================

def hop(first, second):
    return np.abs(first - second).sum(-1)


def weight(first, second):
    """Hop length, with each um over LONG_HOP counted LONG_WEIGHT times
    more, so that the moves fill long hops with flops on the way."""
    length = hop(first, second)
    return length + LONG_WEIGHT * np.maximum(0, length - LONG_HOP)


def segment_distance(points, start, end):
    direction = end - start
    along = np.clip(((points - start) @ direction) / (direction @ direction), 0, 1)
    nearest = start + along[:, None] * direction
    return np.sqrt(((points - nearest) ** 2).sum(1))


def balanced_membership(cost, targets):
    """Each flop to the chain of least cost plus a price, with prices raised
    on full chains until every chain has its count."""
    count, chains = cost.shape
    price = np.zeros(chains)
    step = float(np.median(cost)) / 5
    best = None
    for _ in range(4000):
        member = np.argmin(cost + price, 1)
        sizes = np.bincount(member, minlength=chains)
        deviation = np.abs(sizes - targets).sum()
        if best is None or deviation < best[0]:
            best = (deviation, member.copy(), price.copy())
        if deviation == 0:
            break
        price += step * np.sign(sizes - targets)
        step = max(step * 0.998, 0.05)
    _, member, price = best
    sizes = np.bincount(member, minlength=chains)
    while (sizes > targets).any():
        choice = None
        for full in np.where(sizes > targets)[0]:
            flops = np.where(member == full)[0]
            for short in np.where(sizes < targets)[0]:
                rise = cost[flops, short] + price[short] - cost[flops, full] - price[full]
                pick = int(np.argmin(rise))
                if choice is None or rise[pick] < choice[0]:
                    choice = (rise[pick], flops[pick], short)
        _, flop, short = choice
        sizes[member[flop]] -= 1
        member[flop] = short
        sizes[short] += 1
    return member


def snake(points, flops, start, top):
    """Strips of STRIP um from the north, each run from the end nearer the
    last flop of the strip before."""
    rows = np.floor((top - points[flops, 1]) / STRIP).astype(int)
    order, previous = [], start
    for row in sorted(set(rows)):
        strip = flops[rows == row]
        strip = strip[np.argsort(points[strip, 0], kind="stable")]
        if abs(points[strip[-1], 0] - previous[0]) < abs(points[strip[0], 0] - previous[0]):
            strip = strip[::-1]
        order += list(strip)
        previous = points[strip[-1]]
    return order


def two_opt(points, route):
    """Reverses any stretch whose reversal lowers the weighted length; the ends stay."""
    for _ in range(50):
        improved = False
        at = points[route]
        for i in range(len(route) - 3):
            gain = (weight(at[i], at[i + 1]) + weight(at[i + 2:-1], at[i + 3:])
                    - weight(at[i], at[i + 2:-1]) - weight(at[i + 1], at[i + 3:]))
            j = int(np.argmax(gain))
            if gain[j] > 1e-6:
                j += i + 2
                route[i + 1:j + 1] = route[i + 1:j + 1][::-1].copy()
                at = points[route]
                improved = True
        if not improved:
            break
    return route


def relocate(points, routes, targets):
    """Moves single flops to the chain where they add less weighted length
    than they save, keeping every chain within SLACK of its count. Returns
    the number of moves."""
    moves = 0
    for source in range(len(routes)):
        i = 1
        while i < len(routes[source]) - 1:
            route = routes[source]
            if len(route) <= targets[source] - SLACK:
                break
            flop = points[route[i]]
            saved = (weight(points[route[i - 1]], flop) + weight(flop, points[route[i + 1]])
                     - weight(points[route[i - 1]], points[route[i + 1]]))
            best = (1e-6, None, None)
            for target, other in enumerate(routes):
                if target == source or len(other) >= targets[target] + SLACK:
                    continue
                before, after = points[other[:-1]], points[other[1:]]
                added = weight(before, flop) + weight(flop, after) - weight(before, after)
                j = int(np.argmin(added))
                if saved - added[j] > best[0]:
                    best = (saved - added[j], target, j)
            if best[1] is None:
                i += 1
                continue
            _, target, j = best
            routes[target] = np.insert(routes[target], j + 1, route[i])
            routes[source] = np.delete(route, i)
            moves += 1
    return moves


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Orders the scan flops of a placed DEF into chains.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    chains = int(settings["scan_chains"])
    sync_pattern = " ".join(settings["sync_first_stages"]) if isinstance(settings["sync_first_stages"], list) \
        else settings["sync_first_stages"]

    try:
        placed = Placed(args.def_file, args.lef)
        heads = chain_heads(placed, chains)
        tails, muxes = chain_tails(placed, chains)
    except OrderError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    names = sorted(inst for inst in placed.layout.components if fnmatch.fnmatch(placed.master(inst), SCAN_FLOP))
    index = {name: i for i, name in enumerate(names)}
    points = np.array([placed.center(name) for name in names])
    top = max(y for _, y in points)
    first = np.array([index[name] for name in heads])
    last = np.array([index[name] for name in tails])

    # Membership by distance from the line between the chain's ends
    cost = np.stack([segment_distance(points, points[first[k]], points[last[k]]) for k in range(chains)], 1)
    for chain in range(chains):
        for end in (first[chain], last[chain]):
            cost[end, :] = 1e12
            cost[end, chain] = 0
    count = len(names)
    targets = np.array([count // chains + (1 if k < count % chains else 0) for k in range(chains)])
    member = balanced_membership(cost, targets)

    # Snake, then local moves within and between chains
    routes = []
    for chain in range(chains):
        flops = np.where(member == chain)[0]
        flops = flops[(flops != first[chain]) & (flops != last[chain])]
        route = np.array([first[chain]] + snake(points, flops, points[first[chain]], top) + [last[chain]])
        routes.append(two_opt(points, route))
    for _ in range(20):
        moves = relocate(points, routes, targets)
        routes = [two_opt(points, route) for route in routes]
        if moves == 0:
            break

    lines = [f"# Scan order of {len(names)} flops in {chains} chains, written by scripts/scan_order.py",
             f"# from {Path(args.def_file).name}; each chain runs from its input capture register",
             "# to the output register beside its shift mux"]
    for chain, route in enumerate(routes):
        wire = hop(points[route[:-1]], points[route[1:]])
        ordered = [names[i] for i in route]
        if fnmatch.fnmatchcase(ordered[-1], sync_pattern):
            print(f"ERROR chain {chain} ends on the synchronizer stage {ordered[-1]}", file=sys.stderr)
            return 2
        lines.append(f"# chain {chain}: {len(route)} flops, {wire.sum() / 1000:.1f} mm, longest hop {wire.max():.0f} um, "
                     f"mux {muxes[chain]}")
        lines += [f"{chain} {placed.raw[name]}" for name in ordered]
        print(f"chain {chain}: {len(route)} flops, {wire.sum() / 1000:.1f} mm, longest hop {wire.max():.0f} um")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
