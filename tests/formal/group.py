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


def cut(module, keep, outputs):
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
    missing = [path for path in keep if path.split(".")[0] not in scopes]
    if missing:
        sys.exit(f"group: no instance {', '.join(missing)}")
    kept = {path.split(".")[0] for path in keep}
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

    drivers = {}
    for name, cell in cells.items():
        for bit in directed_bits(cell, "output"):
            drivers[bit] = name
    port_bits = {bit for port in ports.values() if port["direction"] == "input"
                 for bit in port["bits"] if isinstance(bit, int)}

    # Free what the removed instances drive, and expose what the group feeds into them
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
    gone = set(doomed)
    drivers = {bit: name for bit, name in drivers.items() if name not in gone}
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

    # Show only what the group drives
    shown = 0
    for name, port in list(ports.items()):
        if port["direction"] == "output" and (outputs is not None or from_free(port["bits"])):
            del ports[name]
    if outputs is None:
        for wire, bits in sorted(fed.items()):
            if not from_free(bits):
                ports[wire] = {"direction": "output", "bits": bits}
                shown += 1
    else:
        for name in outputs:
            if name not in netnames:
                sys.exit(f"group: no net {name} to show")
            ports[name] = {"direction": "output", "bits": netnames[name]["bits"]}
            shown += 1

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
        if port["direction"] == "input" and not read & set(port["bits"]):
            del ports[name]

    # Check that every bit that the group reads is driven, by the group or a free input
    driven = {bit for cell in cells.values() for bit in directed_bits(cell, "output")}
    driven |= {bit for port in ports.values() if port["direction"] == "input" for bit in port["bits"]}
    read |= {bit for port in ports.values() if port["direction"] == "output" for bit in port["bits"]}
    undriven = {bit for bit in read - driven if isinstance(bit, int)}
    if undriven:
        names = sorted({name for name, net in netnames.items() if undriven & set(net["bits"])})
        sys.exit(f"group: {len(undriven)} bits read but not driven, in {', '.join(names[:4])}")

    print(f"group: kept {', '.join(sorted(keep))}")
    print(f"group: removed {', '.join(removed)}")
    print(f"group: {len(used)} free inputs, {shown} outputs shown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", nargs="+", help="JSON netlist, cut in place")
    parser.add_argument("--top", default="tdec")
    parser.add_argument("--keep", required=True, help="comma-separated instances of the group")
    parser.add_argument("--show", help="comma-separated nets that are the only outputs")
    args = parser.parse_args()

    keep = args.keep.split(",")
    outputs = args.show.split(",") if args.show else None
    for path in args.model:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"].get(args.top)
        if module is None:
            sys.exit(f"group: no module {args.top} in {path}")
        print(f"group: {path}")
        cut(module, keep, outputs)
        with open(path, "w") as handle:
            json.dump(design, handle)


if __name__ == "__main__":
    main()
