#!/usr/bin/env python3
"""Scan chain tracer for a tdec netlist."""

import re
import sys
from collections import defaultdict

CHAINS = 8
PASS_THROUGH = {"A": "X"}
PASS_THROUGH_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
LOCKUP_LATCH = "sg13g2_dllrq_1"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*;", re.M)


def name(token):
    return token[1:] if token.startswith("\\") else token


def read(path):
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    for cell, instance, body in INSTANCE.findall(text):
        pins = {pin: name(net) for pin, net in PIN.findall(body) if net}
        cells[name(instance)] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                loads[net].append((name(instance), pin))
    # Join the two sides of each assign into one net
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases[name(left)] = name(right)
    return cells, loads, aliases


def same_net(net, port, aliases):
    seen = set()
    while port not in seen:
        if port == net:
            return True
        seen.add(port)
        port = aliases.get(port, port)
    return False


def successors(net, port, cells, loads, aliases):
    """The scan inputs and the port that a net reaches through buffers."""
    found = []
    ends = False
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        if same_net(current, port, aliases):
            ends = True
        for instance, pin in loads.get(current, []):
            cell = cells[instance][0]
            if pin == "SCD":
                found.append((instance, "Q"))
            elif cell == LOCKUP_LATCH and pin == "D":
                found.append((instance, "Q"))
            elif cell.startswith(PASS_THROUGH_CELLS) and pin in PASS_THROUGH:
                queue.append(cells[instance][1].get(PASS_THROUGH[pin]))
    return found, ends


def trace(cells, loads, aliases, chain):
    port = "scan_out[%d]" % chain
    net = "scan_in[%d]" % chain
    flops = 0
    latches = 0
    seen = set()
    while True:
        found, ends = successors(net, port, cells, loads, aliases)
        if ends and not found:
            return flops, latches, None
        if len(found) != 1:
            what = "ends nowhere" if not found else "forks into %d scan inputs" % len(found)
            return flops, latches, "chain %d %s after %d flops" % (chain, what, flops)
        instance, output = found[0]
        if instance in seen:
            return flops, latches, "chain %d loops at %s" % (chain, instance)
        seen.add(instance)
        if cells[instance][0] == LOCKUP_LATCH:
            latches += 1
        else:
            flops += 1
        net = cells[instance][1].get(output)
        if net is None:
            return flops, latches, "chain %d stops at %s, whose %s is open" % (chain, instance, output)


def main():
    path = sys.argv[1]
    print("Tracing the scan chains of %s" % path, flush=True)
    cells, loads, aliases = read(path)
    scan_flops = sum(1 for cell, pins in cells.values() if "SCD" in pins)
    print("%d cells, %d scan flops" % (len(cells), scan_flops), flush=True)
    problems = []
    lengths = []
    for chain in range(CHAINS):
        flops, latches, problem = trace(cells, loads, aliases, chain)
        if problem:
            problems.append(problem)
            print("FAIL " + problem, flush=True)
        else:
            lengths.append(flops)
            print("chain %d: %d flops, %d lockup latches" % (chain, flops, latches), flush=True)
    if problems:
        sys.exit(1)
    if sum(lengths) != scan_flops:
        print("FAIL %d of %d scan flops are on a chain" % (sum(lengths), scan_flops), flush=True)
        sys.exit(1)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            handle.write(" ".join("+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)) + "\n")


if __name__ == "__main__":
    main()
