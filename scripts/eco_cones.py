#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

from netlist import read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


# CELL PINS
def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Design:
    def __init__(self, path, top, directions):
        self.module = read_netlist(path)[top]
        self.drivers = {}
        self.directions = directions
        for name, (cell, pins) in self.module.instances.items():
            if cell not in directions:
                raise ValueError(f"{path}: no LEF pins for cell {cell}")
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    self.drivers[self.module.net(net)] = (name, pin)

    def is_stop(self, name):
        return bool(SEQUENTIAL.match(self.module.instances[name][0]))

    def inputs(self, name):
        cell, pins = self.module.instances[name]
        return [(pin, self.module.net(net)) for pin, net in sorted(pins.items())
                if self.directions[cell].get(pin) == "INPUT"]

    def roots(self):
        roots = {}
        for name in self.module.instances:
            if self.is_stop(name):
                for pin, net in self.inputs(name):
                    if pin not in ("CLK", "SI", "SE"):
                        roots[f"{name}/{pin}"] = net
        for port, (direction, width) in self.module.ports.items():
            if direction == "output":
                bits = [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]
                for bit in bits:
                    roots[f"port/{bit}"] = self.module.net(bit)
        return roots

    # A cone's structure: cells and pins up to registers, ports and constants
    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        if re.match(r"\d*'[bh]", net):
            text = f"constant {net}"
        elif net not in self.drivers:
            text = f"port {net}"
        else:
            name, pin = self.drivers[net]
            cell = self.module.instances[name][0]
            if self.is_stop(name):
                text = f"register {name}/{pin}"
            else:
                parts = [f"{input_pin}={self.signature(input_net, memo)}" for input_pin, input_net in self.inputs(name)]
                text = f"{cell}/{pin}(" + ",".join(parts) + ")"
        memo[net] = hashlib.sha256(text.encode()).hexdigest()
        return memo[net]

    def cone(self, net, cells):
        if net not in self.drivers:
            return
        name, _ = self.drivers[net]
        if self.is_stop(name) or name in cells:
            return
        cells.add(name)
        for _, input_net in self.inputs(name):
            self.cone(input_net, cells)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_directions(arguments.lef)
    old = Design(arguments.old, arguments.top, directions)
    new = Design(arguments.new, arguments.top, directions)

    # CHANGED ROOTS
    # The registers whose next state the patch changes take the new netlist's
    # cone. Synthesis restructures much else, which the proof of the edited
    # netlist covers, so other cones stay as they are.
    old_roots = old.roots()
    new_roots = new.roots()
    changed = []
    for register in arguments.registers:
        matches = [root for root in new_roots if root.split("/")[0] in (register, f"{register}$_DFF_P_")]
        if not matches:
            print(f"FAIL no register {register} in {arguments.new}")
            return 1
        for root in matches:
            if root not in old_roots:
                print(f"FAIL {root} is not in {arguments.old}")
                return 1
        changed.extend(sorted(matches))
    old_memo = {}
    new_memo = {}
    for root in changed:
        if old.signature(old_roots[root], old_memo) == new.signature(new_roots[root], new_memo):
            print(f"FAIL the cone of {root} is the same in both netlists")
            return 1

    # NEW CONES
    cells = set()
    for root in changed:
        new.cone(new_roots[root], cells)
    nets = {}
    for name in sorted(cells):
        for pin, net in new.module.instances[name][1].items():
            nets.setdefault(new.module.net(net), [])

    # The cone's inputs are register outputs or ports, which keep their names
    # in the routed database. Its inner nets are new.
    def source(net):
        if re.match(r"\d*'[bh]", net):
            raise ValueError(f"constant {net} in a changed cone")
        if net in new.drivers and new.drivers[net][0] in cells:
            return ["new", f"eco_net_{sorted(nets).index(net)}"]
        if net in new.drivers:
            name, pin = new.drivers[net]
            return ["pin", name, pin]
        return ["port", net]

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        tcl.write("set eco_roots {\n")
        for root in changed:
            name, pin = root.rsplit("/", 1)
            tcl.write(f"  {{{tcl_word(name)} {pin} {tcl_word(' '.join(source(new_roots[root])))}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cells)):
            cell, pins = new.module.instances[name]
            connections = [f"{pin} {tcl_word(' '.join(source(new.module.net(net))))}" for pin, net in sorted(pins.items())]
            tcl.write(f"  {{eco_cell_{index} {cell} {{{' '.join(connections)}}}}}\n")
        tcl.write("}\n")

    for root in changed:
        print(f"Changed: {root}")
    print(f"Cones: {len(changed)} roots, {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
