#!/usr/bin/env python3
"""Join the two copies of a flattened miter."""

import argparse
import json
import sys

FLOP_TYPES = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$anyinit",
}


class Model:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(
            (bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)),
            default=1,
        )
        self.first_step = None

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, name, kind, connections, directions, parameters=None):
        if name in self.module["cells"] or name in self.module["netnames"]:
            sys.exit(f"miter: {name} exists already")
        self.module["cells"][name] = {
            "hide_name": 0, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": directions, "connections": connections,
        }

    def add_net(self, name, bits, attributes=None):
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": attributes or {}}

    def equal(self, name, first, second):
        match = self.new_bits(1)
        width = len(first)
        self.add_cell(name, "$eq", {"A": first, "B": second, "Y": match},
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1})
        return match

    def initstate(self):
        if self.first_step is None:
            self.first_step = self.new_bits(1)
            self.add_cell("miter_initstate", "$initstate", {"Y": self.first_step}, {"Y": "output"})
            self.add_net("miter_first_step", self.first_step)
        return self.first_step

    def one_bit(self, name):
        net = self.module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            sys.exit(f"miter: no one-bit net {name}")
        return net["bits"]


def cut_cells(model, kinds, original, mutant):
    """Replace each pair of macro cells by one free output, and assert that their inputs are equal."""
    cells = model.module["cells"]
    chosen = {name: cell for name, cell in cells.items() if cell["type"] in kinds}
    count = 0
    for name in sorted(chosen):
        if name.startswith(mutant):
            continue
        if not name.startswith(original):
            sys.exit(f"miter: {name} belongs to neither copy")
        partner_name = mutant + name[len(original):]
        partner = chosen.get(partner_name)
        if partner is None:
            sys.exit(f"miter: {name} has no partner in the mutant")
        cell = chosen[name]
        label = name[len(original):].replace(".", "_")
        for port, direction in sorted(cell["port_directions"].items()):
            bits = cell["connections"][port]
            other = partner["connections"][port]
            if direction == "output":
                model.add_cell(f"cut_{label}_{port}", "$anyseq", {"Y": bits}, {"Y": "output"},
                               {"WIDTH": len(bits)})
                model.add_cell(f"cut_{label}_{port}_copy", "$pos", {"A": bits, "Y": other},
                               {"A": "input", "Y": "output"},
                               {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)})
            else:
                match = model.equal(f"cut_{label}_{port}_compare", bits, other)
                model.add_net(f"cut_{label}_{port}_equal", match)
                model.add_cell(f"cut_{label}_{port}_assert", "$assert", {"A": match, "EN": ["1"]},
                               {"A": "input", "EN": "input"})
        del cells[name]
        del cells[partner_name]
        count += 1
    leftover = [name for name in chosen if name.startswith(mutant) and name in cells]
    if leftover:
        sys.exit(f"miter: {', '.join(leftover)} have no partner in the original")
    return count


def redirect_q(model, label, cell, init=None):
    """Move a flop's output to fresh bits, optionally with a start value, and return the old bits."""
    old = cell["connections"]["Q"]
    fresh = model.new_bits(len(old))
    cell["connections"]["Q"] = fresh
    model.add_net(f"miter_q_{label}", fresh, {"init": init} if init is not None else None)
    return old, fresh


def settle_reset_flops(model, reset_bit):
    """Start every flop that the reset clears from its reset value.

    The reset is low in the first step, so these flops show their reset value there whatever
    they held, and a defined start value lets the copies' equal flops be merged."""
    settled = 0
    for name, cell in list(model.module["cells"].items()):
        if cell["type"] in ("$adff", "$adffe"):
            control, polarity = cell["connections"]["ARST"], cell["parameters"]["ARST_POLARITY"]
            value = str(cell["parameters"]["ARST_VALUE"])
        elif cell["type"] in ("$aldff", "$aldffe"):
            control, polarity = cell["connections"]["ALOAD"], cell["parameters"]["ALOAD_POLARITY"]
            load = cell["connections"]["AD"]
            if not all(bit in ("0", "1") for bit in load):
                continue
            value = "".join(reversed(load))
        else:
            continue
        if control != [reset_bit] or int(str(polarity), 2) != 0:
            continue
        old, fresh = redirect_q(model, f"settle_{settled}", cell, init=value)
        model.add_cell(f"miter_settle_{settled}", "$pos", {"A": fresh, "Y": old},
                       {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": len(old), "Y_WIDTH": len(old)})
        settled += 1
    return settled


def state_pairs(model, original, mutant):
    """List the flops of the original with the mutant's flop bits of the same name."""
    module = model.module
    bit_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index))
    flop_of_bit = {}
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            for index, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    flop_of_bit[bit] = (name, index)
        elif cell["type"].startswith("$mem"):
            sys.exit(f"miter: memory {name} left in the model, map it first")

    def partner_of(bit):
        for name, index in bit_names.get(bit, []):
            if name.startswith(original):
                other = module["netnames"].get(mutant + name[len(original):])
                if other is not None and index < len(other["bits"]) and other["bits"][index] in flop_of_bit:
                    return other["bits"][index]
        return None

    def in_original(bit):
        return any(name.startswith(original) for name, _ in bit_names.get(bit, []))

    result = []
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] not in FLOP_TYPES:
            continue
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        if any(in_original(bit) for bit in bits):
            result.append((name, [(bit, partner_of(bit)) for bit in bits]))
    return result, flop_of_bit


def assume_pairs(model, original, mutant):
    """Assume that each state bit of the original equals the mutant's in the first step."""
    pairs, _ = state_pairs(model, original, mutant)
    bits = [(bit, partner) for _, flop in pairs for bit, partner in flop if partner is not None]
    unpaired = sum(1 for _, flop in pairs for _, partner in flop if partner is None)
    if bits:
        match = model.equal("miter_state_compare", [a for a, _ in bits], [b for _, b in bits])
        model.add_net("miter_state_match", match)
        model.add_cell("miter_state_assume", "$assume", {"A": match, "EN": model.initstate()},
                       {"A": "input", "EN": "input"})
    return len(bits), 0, unpaired


def share_pairs(model, original, mutant):
    """Start each flop of the original and its partner from one free value.

    Every flop must be a $ff of the global clock here, which loads in every step, so a value
    forced onto its output in the first step is the value that it held."""
    cells = model.module["cells"]
    pairs, flop_of_bit = state_pairs(model, original, mutant)
    shared = assumed = unpaired = 0
    leftover = []
    for name, flop in pairs:
        cell = cells[name]
        if cell["type"] != "$ff":
            sys.exit(f"miter: {name} is a {cell['type']}, map every flop to $ff before sharing start values")
        partners = [partner for _, partner in flop]
        owners = {flop_of_bit[p][0] for p in partners if p is not None}
        if None in partners or len(owners) != 1 or len(flop) != len(cell["connections"]["Q"]):
            leftover.extend(flop)
            continue
        other_name = owners.pop()
        other = cells[other_name]
        if [flop_of_bit[p][1] for p in partners] != list(range(len(flop))) or other["type"] != "$ff":
            leftover.extend(flop)
            continue
        width = len(flop)
        value = model.new_bits(width)
        model.add_cell(f"miter_start_{shared}", "$anyconst", {"Y": value}, {"Y": "output"}, {"WIDTH": width})
        for side, flop_name in (("original", name), ("mutant", other_name)):
            old, fresh = redirect_q(model, f"{side}_{shared}", cells[flop_name], init="0" * width)
            model.add_cell(f"miter_start_{side}_{shared}", "$mux",
                           {"A": fresh, "B": value, "S": model.initstate(), "Y": old},
                           {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": width})
        shared += width
    bits = [(bit, partner) for bit, partner in leftover if partner is not None]
    unpaired = len(leftover) - len(bits)
    if bits:
        match = model.equal("miter_state_compare", [a for a, _ in bits], [b for _, b in bits])
        model.add_cell("miter_state_assume", "$assume", {"A": match, "EN": model.initstate()},
                       {"A": "input", "EN": "input"})
        assumed = len(bits)
    return assumed, shared, unpaired


def visible_state_pairs(model, original, mutant, skip):
    """Pair the named state bits of both copies, as they show behind the reset and start muxes."""
    module = model.module
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        driver[bit] = (name, cell, index)

    # Trace a bit back through the settle buffers, the start muxes and async2sync's muxes to a flop
    def from_flop(bit, depth=0):
        if not isinstance(bit, int) or bit not in driver or depth > 4:
            return False
        name, cell, index = driver[bit]
        if cell["type"] == "$ff":
            return True
        if cell["type"] == "$pos" and name.startswith("miter_settle_"):
            return from_flop(cell["connections"]["A"][index], depth + 1)
        if cell["type"] == "$mux" and name.startswith("miter_start_"):
            return from_flop(cell["connections"]["A"][index], depth + 1)
        if cell["type"] == "$mux" and "async2sync" in name:
            return any(from_flop(cell["connections"][port][index], depth + 1) for port in ("A", "B"))
        return False

    pairs = {}
    for name, net in module["netnames"].items():
        if not name.startswith(original):
            continue
        other = module["netnames"].get(mutant + name[len(original):])
        if other is None or len(other["bits"]) != len(net["bits"]):
            continue
        for bit, partner in zip(net["bits"], other["bits"]):
            if bit in skip or bit == partner or bit in pairs:
                continue
            if from_flop(bit) and from_flop(partner):
                pairs[bit] = partner
    return sorted(pairs.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("joined")
    parser.add_argument("--top", default="harness")
    parser.add_argument("--original", default="u_original.")
    parser.add_argument("--mutant", default="u_mutant.")
    parser.add_argument("--cut", action="append", default=[], help="macro cell type to replace by a shared free output")
    parser.add_argument("--settle", help="reset, low in the first step, whose flops start from their reset value")
    parser.add_argument("--clock", help="clock that every flop must use")
    parser.add_argument("--pair", choices=["assume", "share", "none"], default="assume",
                        help="how the copies' flops of one name start from one value")
    parser.add_argument("--first-low", help="input held low in the first step")
    parser.add_argument("--cover", action="append", default=[], help="one-bit net to reach")
    parser.add_argument("--strengthen", action="append", default=[],
                        help="one-bit net of an invariant to prove together with the outputs")
    parser.add_argument("--equal-unless", action="append", default=[], metavar="NET:QUIET",
                        help="net of the original that equals the mutant's unless the one-bit net QUIET is high")
    parser.add_argument("--equal-rest", action="store_true",
                        help="prove every other named state bit of the original equal to the mutant's")
    args = parser.parse_args()

    with open(args.model) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"miter: no module {args.top} in {args.model}")
    model = Model(module)
    for prefix in (args.original, args.mutant):
        if not any(name.startswith(prefix) for name in module["netnames"]):
            sys.exit(f"miter: no net of {prefix} in {args.top}")

    # Check that one clock drives every flop
    if args.clock:
        clock = model.one_bit(args.clock)
        strays = [name for name, cell in module["cells"].items()
                  if cell["type"] in FLOP_TYPES and "CLK" in cell["connections"] and cell["connections"]["CLK"] != clock]
        if strays:
            sys.exit(f"miter: {len(strays)} flops not on {args.clock}, such as {strays[0]}")
        print(f"miter: every flop on {args.clock}")

    # Cut the macros
    if args.cut:
        count = cut_cells(model, set(args.cut), args.original, args.mutant)
        if count == 0:
            sys.exit(f"miter: no cell of {', '.join(args.cut)} to cut")
        print(f"miter: {count} pairs of macro cells cut")

    # Settle the flops that the first step's reset clears
    if args.settle:
        count = settle_reset_flops(model, model.one_bit(args.settle)[0])
        print(f"miter: {count} flops cleared by {args.settle} start from their reset value")

    # Start both copies from one state
    if args.pair != "none":
        pair = assume_pairs if args.pair == "assume" else share_pairs
        assumed, shared, unpaired = pair(model, args.original, args.mutant)
        print(f"miter: {shared} state bits of both copies start from a shared value, {assumed} are assumed "
              f"equal in the first step, {unpaired} of the original have no partner")

    # Hold the reset in the first step
    if args.first_low:
        low = model.new_bits(1)
        model.add_cell("miter_first_low_invert", "$not", {"A": model.one_bit(args.first_low), "Y": low},
                       {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
        model.add_cell("miter_first_low_assume", "$assume", {"A": low, "EN": model.initstate()},
                       {"A": "input", "EN": "input"})
        print(f"miter: {args.first_low} low in the first step")

    # Prove the invariants and the outputs as one property
    if args.strengthen or args.equal_unless or args.equal_rest:
        terms = []
        if args.equal_rest:
            skip = set()
            for pair in args.equal_unless:
                net = module["netnames"].get(pair.split(":")[0])
                if net is None:
                    sys.exit(f"miter: no net {pair.split(':')[0]}")
                skip.update(net["bits"])
            rest = visible_state_pairs(model, args.original, args.mutant, skip)
            if not rest:
                sys.exit("miter: no state bits to prove equal")
            match = model.equal("miter_rest_compare", [a for a, _ in rest], [b for _, b in rest])
            model.add_net("miter_rest_equal", match)
            terms += match
            print(f"miter: {len(rest)} other state bits proved equal")
        for name in args.strengthen:
            terms += model.one_bit(name)
        for index, pair in enumerate(args.equal_unless):
            name, quiet = pair.split(":")
            net = module["netnames"].get(name)
            other = module["netnames"].get(args.mutant + name[len(args.original):])
            if net is None or other is None or not name.startswith(args.original):
                sys.exit(f"miter: no net {name} in both copies")
            match = model.equal(f"miter_unless_compare_{index}", net["bits"], other["bits"])
            held = model.new_bits(1)
            model.add_cell(f"miter_unless_{index}", "$or", {"A": match, "B": model.one_bit(quiet), "Y": held},
                           {"A": "input", "B": "input", "Y": "output"},
                           {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            model.add_net(f"miter_unless_held_{index}", held)
            terms += held
        for name in [name for name, cell in module["cells"].items() if cell["type"] == "$assert"]:
            cell = module["cells"].pop(name)
            enabled = model.new_bits(1)
            model.add_cell(f"{name}_disabled", "$not", {"A": cell["connections"]["EN"], "Y": enabled},
                           {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
            held = model.new_bits(1)
            model.add_cell(f"{name}_held", "$or", {"A": cell["connections"]["A"], "B": enabled, "Y": held},
                           {"A": "input", "B": "input", "Y": "output"},
                           {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
            terms += held
        everything = model.new_bits(1)
        model.add_cell("miter_property", "$reduce_and", {"A": terms, "Y": everything},
                       {"A": "input", "Y": "output"}, {"A_SIGNED": 0, "A_WIDTH": len(terms), "Y_WIDTH": 1})
        model.add_net("miter_property_held", everything)
        model.add_cell("miter_property_assert", "$assert", {"A": everything, "EN": ["1"]},
                       {"A": "input", "EN": "input"})
        print(f"miter: {len(terms)} terms proved as one property")

    # Reach points that show that the rules leave the copies room to work
    for index, name in enumerate(args.cover):
        model.add_cell(f"miter_cover_{index}", "$cover", {"A": model.one_bit(name), "EN": ["1"]},
                       {"A": "input", "EN": "input"})

    with open(args.joined, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
