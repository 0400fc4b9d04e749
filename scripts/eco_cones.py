#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

from netlist import read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


# A register's name without the suffix that synthesis gives its flop type
def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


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

    # Registers, clock gates and macros end a cone
    def is_stop(self, name):
        cell = self.module.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or not STANDARD_CELL.search(cell)

    def registers(self):
        return {base_name(name): name for name, (cell, _) in self.module.instances.items()
                if SEQUENTIAL.match(cell)}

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
    parser.add_argument("--new-registers", nargs="*", default=[])
    parser.add_argument("--removed-registers", nargs="*", default=[])
    parser.add_argument("--ports", nargs="*", default=[])
    parser.add_argument("--anchors", action="store_true")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_directions(arguments.lef)
    old = Design(arguments.old, arguments.top, directions)
    new = Design(arguments.new, arguments.top, directions)

    # CHANGED ROOTS
    # The registers whose next state the patch changes take the new netlist's
    # cone. Synthesis restructures much else, which the proof of the edited
    # netlist covers, so other cones stay as they are. A register that the
    # patch changes may come out of synthesis under another flop type, and is
    # renamed to the new netlist's name.
    old_roots = old.roots()
    new_roots = new.roots()
    old_registers = old.registers()
    new_registers = new.registers()
    changed = []
    renamed = {}
    added = {}
    for register in arguments.registers + arguments.new_registers:
        if register not in new_registers:
            print(f"FAIL no register {register} in {arguments.new}")
            return 1
        name = new_registers[register]
        if register in arguments.new_registers:
            if register in old_registers:
                print(f"FAIL new register {register} is in {arguments.old}")
                return 1
            added[name] = register
        elif register not in old_registers:
            print(f"FAIL {register} is not in {arguments.old}")
            return 1
        elif old_registers[register] != name:
            renamed[old_registers[register]] = name
        changed.extend(sorted(root for root in new_roots if root.split("/")[0] == name))
    for port in arguments.ports:
        root = f"port/{port}"
        if root not in new_roots or root not in old_roots:
            print(f"FAIL no output port {port} in both netlists")
            return 1
        changed.append(root)
    for register in arguments.removed_registers:
        if register not in old_registers or register in new_registers:
            print(f"FAIL removed register {register} is not only in {arguments.old}")
            return 1
    old_memo = {}
    new_memo = {}
    old_names = {name: name for name in old_registers.values()}
    old_names.update(renamed)
    for root in changed:
        name = root.split("/")[0]
        if name in added:
            continue
        old_root = root if name == "port" else root.replace(name, next(old for old, new in old_names.items() if new == name), 1)
        if old.signature(old_roots[old_root], old_memo) == new.signature(new_roots[root], new_memo):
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
    # New registers' outputs are new nets too. Any other register must keep
    # its name, or be one that the patch renames.
    for name in added:
        for pin, net in new.module.instances[name][1].items():
            if new.directions[new.module.instances[name][0]].get(pin) == "OUTPUT":
                nets.setdefault(new.module.net(net), [])

    def source(net):
        if re.match(r"\d*'[bh]", net):
            raise ValueError(f"constant {net} in a changed cone")
        if net in new.drivers and (new.drivers[net][0] in cells or new.drivers[net][0] in added):
            return ["new", f"{arguments.prefix}_net_{sorted(nets).index(net)}"]
        if net in new.drivers:
            name, pin = new.drivers[net]
            if name not in old.module.instances and name not in renamed.values():
                raise ValueError(f"{name} drives a changed cone and is not in {arguments.old}")
            return ["pin", name, pin]
        return ["port", net]

    # A new register takes the clock net of a register that the old netlist
    # clocks alike, from the same module where there is one
    def clock_sibling(name):
        clock = new.module.net(new.module.instances[name][1]["CLK"])
        module = name.rsplit(".", 1)[0]
        siblings = sorted(other for other in new_registers.values()
                          if other not in added and other in old.module.instances
                          and SEQUENTIAL.match(new.module.instances[other][0]).group(1) in ("DFF", "SDF")
                          and new.module.net(new.module.instances[other][1].get("CLK", "")) == clock)
        if not siblings:
            raise ValueError(f"no register of {arguments.old} is clocked as {name}")
        same = [other for other in siblings if other.rsplit(".", 1)[0] == module]
        return (same or siblings)[0]

    # A database that an earlier ECO edited holds its cells and nets, so the
    # new names must be free in the old netlist
    old_nets = {old.module.net(net) for _, pins in old.module.instances.values() for net in pins.values()}
    for index in range(len(cells)):
        if f"{arguments.prefix}_cell_{index}" in old.module.instances:
            print(f"FAIL cell name {arguments.prefix}_cell_{index} is taken in {arguments.old}")
            return 1
    for index in range(len(nets)):
        if f"{arguments.prefix}_net_{index}" in old_nets:
            print(f"FAIL net name {arguments.prefix}_net_{index} is taken in {arguments.old}")
            return 1

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        if renamed or added or arguments.removed_registers:
            tcl.write("set eco_renames {\n")
            for old_name, name in sorted(renamed.items()):
                tcl.write(f"  {{{tcl_word(old_name)} {tcl_word(name)}}}\n")
            tcl.write("}\n")
            tcl.write("set eco_registers {\n")
            for name in sorted(added):
                cell, pins = new.module.instances[name]
                outputs = [f"{pin} {tcl_word(' '.join(source(new.module.net(net))))}" for pin, net in sorted(pins.items())
                           if new.directions[cell].get(pin) == "OUTPUT"]
                tcl.write(f"  {{{tcl_word(name)} {cell} {tcl_word(clock_sibling(name))} {{{' '.join(outputs)}}}}}\n")
            tcl.write("}\n")
            tcl.write("set eco_removed {\n")
            for register in sorted(arguments.removed_registers):
                tcl.write(f"  {tcl_word(old_registers[register])}\n")
            tcl.write("}\n")
        tcl.write("set eco_roots {\n")
        for root in changed:
            name, pin = root.rsplit("/", 1)
            tcl.write(f"  {{{tcl_word(name)} {pin} {tcl_word(' '.join(source(new_roots[root])))}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cells)):
            cell, pins = new.module.instances[name]
            connections = [f"{pin} {tcl_word(' '.join(source(new.module.net(net))))}" for pin, net in sorted(pins.items())]
            tcl.write(f"  {{{arguments.prefix}_cell_{index} {cell} {{{' '.join(connections)}}}}}\n")
        tcl.write("}\n")
        # Each new cell with the roots whose cones hold it, which place it
        if arguments.anchors:
            owners = {}
            for root in changed:
                root_cells = set()
                new.cone(new_roots[root], root_cells)
                for name in root_cells:
                    owners.setdefault(name, []).append(root.rsplit("/", 1)[0] if not root.startswith("port/") else root)
            tcl.write("set eco_anchors {\n")
            for index, name in enumerate(sorted(cells)):
                roots = " ".join(tcl_word(owner) for owner in sorted(set(owners[name])))
                tcl.write(f"  {{{arguments.prefix}_cell_{index} {{{roots}}}}}\n")
            tcl.write("}\n")

    for root in changed:
        print(f"Changed: {root}")
    for old_name, name in sorted(renamed.items()):
        print(f"Renamed: {old_name} -> {name}")
    for name in sorted(added):
        print(f"Added: {name}")
    for register in sorted(arguments.removed_registers):
        print(f"Removed: {old_registers[register]}")
    print(f"Cones: {len(changed)} roots, {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
