#!/usr/bin/env python3
"""Cut a group of instances out of the flattened decoder."""

import argparse
import json
import re
import sys


def scope(name):
    """Return the top-level instance that a net of the flattened module belongs to, or ''."""
    bare = name[1:] if name.startswith("$") else name
    first = bare.split(".")[0]
    if "." in bare and re.fullmatch(r"[A-Za-z_]\w*", first):
        return first
    return None if name.startswith("$") else ""


def directed_bits(cell, direction):
    return [bit for port, side in cell["port_directions"].items() if side == direction
            for bit in cell["connections"][port] if isinstance(bit, int)]


def net_bits(netnames, name):
    if name not in netnames:
        sys.exit(f"group: no net {name}")
    return netnames[name]["bits"]


def cut(module, args):
    netnames = module["netnames"]
    cells = module["cells"]
    ports = module["ports"]

    # Sort the bits by instance
    owner = {}
    for name, net in netnames.items():
        where = scope(name)
        if where is None:
            continue
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            if owner.get(bit, where) != where:
                sys.exit(f"group: bit {bit} of {name} is shared by {owner[bit]} and {where}")
            owner[bit] = where

    # Give the unnamed nets the instance of the logic around them
    changed = True
    while changed:
        changed = False
        for cell in cells.values():
            bits = [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
            known = {owner[bit] for bit in bits if bit in owner}
            unnamed = [bit for bit in bits if bit not in owner]
            if len(known) == 1 and unnamed:
                where = known.pop()
                for bit in unnamed:
                    owner[bit] = where
                changed = True

    scopes = {where for where in owner.values() if where}
    missing = [path for path in args.keep if path.split(".")[0] not in scopes]
    if missing:
        sys.exit(f"group: no instance {', '.join(missing)}")
    kept = {path.split(".")[0] for path in args.keep}
    removed = sorted(scopes - kept)
    removed_set = set(removed)

    def inside(bit):
        return owner.get(bit) in removed_set

    # Name each bit of a removed instance by its shortest public net, normally a port
    public = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[0].count("."), item[0])):
        if not name.startswith("$") and scope(name) in removed_set:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    public.setdefault(bit, name)

    def wire_of(bits):
        names = {public.get(bit) for bit in bits}
        if len(names) != 1 or None in names:
            sys.exit(f"group: no public net holds bits {sorted(bits)[:4]}")
        name = names.pop()
        return name, netnames[name]["bits"]

    # Free what the removed instances drive, and keep what the group feeds into them
    free = {}
    leaving = {}
    fed = {}
    doomed = []
    for name, cell in cells.items():
        sources = directed_bits(cell, "input")
        results = directed_bits(cell, "output")
        if not any(inside(bit) for bit in sources + results):
            continue
        if all(inside(bit) for bit in sources + results):
            doomed.append(name)
        elif all(owner.get(bit) in kept for bit in results):
            # A check reads a removed instance through a hierarchical name
            for bit in sources:
                if inside(bit):
                    wire, bits = wire_of([bit])
                    free[wire] = bits
        elif cell["type"] != "$buf":
            sys.exit(f"group: {name} ({cell['type']}) joins a removed instance to the rest")
        elif any(inside(bit) for bit in sources):
            wire, bits = wire_of(sources)
            free[wire] = bits
            leaving[name] = wire
        else:
            fed[wire_of(results)[0]] = cell["connections"]["A"]
            doomed.append(name)
    for name in doomed:
        del cells[name]

    # Feed the group from a net of its own where a removed instance drove it
    for pair in args.redrive:
        old, new = pair.split("=")
        if old not in free:
            sys.exit(f"group: {old} is no output of a removed instance")
        old_bits = free[old]
        new_bits = net_bits(netnames, new)
        if len(new_bits) != len(old_bits):
            sys.exit(f"group: {old} and {new} differ in width")
        moved = 0
        for name, wire in leaving.items():
            cell = cells[name]
            if wire != old or scope(new) in {owner.get(bit) for bit in cell["connections"]["Y"]}:
                continue
            cell["connections"]["A"] = [new_bits[old_bits.index(bit)] for bit in cell["connections"]["A"]]
            moved += 1
        if moved == 0:
            sys.exit(f"group: nothing reads {old} but {new}")

    # Free the nets that a check leaves undriven
    for name in args.free:
        bits = net_bits(netnames, name)
        for cell_name, cell in list(cells.items()):
            if cell["type"] == "$buf" and cell["connections"]["Y"] == bits \
                    and all(bit == "x" for bit in cell["connections"]["A"]):
                del cells[cell_name]
                break
        else:
            sys.exit(f"group: {name} is not left undriven")
        ports[name] = {"direction": "input", "bits": bits}

    drivers = {}
    for name, cell in cells.items():
        for bit in directed_bits(cell, "output"):
            drivers[bit] = name
    port_bits = {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}
    free_bits = {bit for bits in free.values() for bit in bits}

    def from_free(bits):
        """Tell whether bits only repeat free inputs or constants through the wiring of the top module."""
        for bit in bits:
            while isinstance(bit, int) and owner.get(bit) not in kept and bit in drivers \
                    and cells[drivers[bit]]["type"] == "$buf":
                cell = cells[drivers[bit]]
                bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
            if isinstance(bit, int) and bit not in port_bits and bit not in free_bits:
                return False
        return True

    # Show what the group drives
    for name, port in list(ports.items()):
        if port["direction"] == "output" and (args.only or from_free(port["bits"])):
            del ports[name]
    shown = list(args.expose)
    if not args.only:
        unknown = [name for name in args.hide if name not in fed]
        if unknown:
            sys.exit(f"group: {', '.join(unknown)} feed no removed instance")
        shown += [wire for wire, bits in sorted(fed.items()) if wire not in args.hide and not from_free(bits)]
    for name in shown:
        ports[name] = {"direction": "output", "bits": fed[name] if name in fed else net_bits(netnames, name)}

    # Drop the free inputs that only fed other removed instances
    needed = {bit for name, cell in cells.items() if name not in leaving for bit in directed_bits(cell, "input")}
    needed |= {bit for port in ports.values() if port["direction"] == "output" for bit in port["bits"]}
    for name in list(leaving):
        if not needed & set(directed_bits(cells[name], "output")):
            del cells[name]
            del leaving[name]
    used = set(leaving.values())
    for wire, bits in sorted(free.items()):
        if wire in used:
            ports[wire] = {"direction": "input", "bits": bits}
    read = {bit for cell in cells.values() for bit in directed_bits(cell, "input")}
    for name, port in list(ports.items()):
        if port["direction"] == "input" and name not in args.free and not read & set(port["bits"]):
            del ports[name]

    # Check that every bit that the group reads is driven, by the group or a free input
    driven = {bit for cell in cells.values() for bit in directed_bits(cell, "output")}
    driven |= {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}
    read |= {bit for port in ports.values() if port["direction"] == "output" for bit in port["bits"]}
    undriven = {bit for bit in read - driven if isinstance(bit, int)}
    if undriven:
        names = sorted({name for name, net in netnames.items() if undriven & set(net["bits"])})
        sys.exit(f"group: {len(undriven)} bits read but not driven, in {', '.join(names[:4])}")

    print(f"group: kept {', '.join(sorted(args.keep))}")
    print(f"group: removed {', '.join(removed)}")
    print(f"group: {len(used) + len(args.free)} free inputs, {len(shown)} outputs shown")


def names(text):
    return text.split(",") if text else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", nargs="+", help="JSON netlist, cut in place")
    parser.add_argument("--top", default="tdec")
    parser.add_argument("--keep", type=names, required=True, help="instances of the group")
    parser.add_argument("--expose", type=names, default=[], help="nets of the group shown as outputs too")
    parser.add_argument("--hide", type=names, default=[], help="nets fed to a removed instance but not shown")
    parser.add_argument("--only", action="store_true", help="show the exposed nets alone")
    parser.add_argument("--free", type=names, default=[], help="undriven nets of a check that become free inputs")
    parser.add_argument("--redrive", type=names, default=[], metavar="OLD=NEW",
                        help="net of the group that replaces an output of a removed instance where the group reads it")
    args = parser.parse_args()

    for path in args.model:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"].get(args.top)
        if module is None:
            sys.exit(f"group: no module {args.top} in {path}")
        print(f"group: {path}")
        cut(module, args)
        with open(path, "w") as handle:
            json.dump(design, handle)


if __name__ == "__main__":
    main()
