#!/usr/bin/env python3
"""Start both copies of a flattened miter from one state."""

import argparse
import json
import sys

FLOP_TYPES = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$anyinit",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("paired")
    parser.add_argument("--top", default="harness")
    parser.add_argument("--original", default="u_original.")
    parser.add_argument("--mutant", default="u_mutant.")
    args = parser.parse_args()

    with open(args.model) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"pair_state: no module {args.top} in {args.model}")

    # Name every bit
    bit_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))
    net_bits = {name: net["bits"] for name, net in module["netnames"].items()}

    # Collect the state bits of each copy
    flop_bits = set()
    memories = []
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"].startswith("$mem"):
            memories.append(name)
    if memories:
        sys.exit(f"pair_state: memories left in the model, map them first: {', '.join(sorted(memories))}")

    # Pair the original's state bits with the mutant's of the same name
    pairs = []
    unpaired = 0
    for bit in sorted(flop_bits):
        names = [(name, index) for name, index in bit_names.get(bit, []) if name.startswith(args.original)]
        if not names:
            continue
        partner = None
        for name, index in names:
            other = net_bits.get(args.mutant + name[len(args.original):])
            if other is not None and index < len(other) and other[index] in flop_bits:
                partner = other[index]
                break
        if partner is None:
            unpaired += 1
        else:
            pairs.append((bit, partner))
    if not pairs:
        sys.exit("pair_state: no state bit of the original has a partner in the mutant")

    # Assume equal pairs in the first step
    next_bit = 1 + max(bit for net in net_bits.values() for bit in net if isinstance(bit, int))
    first_step = next_bit
    match = next_bit + 1
    module["cells"]["pair_state_initstate"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [first_step]},
    }
    width = len(pairs)
    module["cells"]["pair_state_compare"] = {
        "hide_name": 0, "type": "$eq",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a for a, _ in pairs], "B": [b for _, b in pairs], "Y": [match]},
    }
    module["cells"]["pair_state_assume"] = {
        "hide_name": 0, "type": "$assume", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [match], "EN": [first_step]},
    }
    module["netnames"]["pair_state_first_step"] = {"hide_name": 0, "bits": [first_step], "attributes": {}}
    module["netnames"]["pair_state_match"] = {"hide_name": 0, "bits": [match], "attributes": {}}

    with open(args.paired, "w") as handle:
        json.dump(design, handle)
    print(f"pair_state: {width} state bits paired, {unpaired} of the original without a partner, "
          f"{len(flop_bits) - 2 * width - unpaired} others")


if __name__ == "__main__":
    main()
