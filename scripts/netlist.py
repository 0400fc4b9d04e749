import hashlib
import re


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # name: (direction, width)
        self.port_order = []
        self.instances = {}             # name: (cell, {pin: net})
        self.loads = {}                 # net: [(instance, pin)]
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if match:
            return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


# READING
# A structural netlist as the layout tools write it: cells with named pin
# connections, port declarations and plain assigns.
def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S):
        module = Module(match.group(1))
        module.port_order = [clean_net(port) for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
                for name in declaration.group(5).split(","):
                    module.ports[clean_net(name)] = (declaration.group(1), width)
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                left, right = clean_net(assign.group(1)), clean_net(assign.group(2))
                if left != right and not right.startswith("{") and not re.match(r"\d*'[bhd]", right):
                    module.aliases[right] = left
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                if pin.group(2).strip():
                    pins[pin.group(1)] = clean_net(pin.group(2))
            module.instances[clean_net(instance.group(2))] = (instance.group(1), pins)
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                module.loads.setdefault(module.net(net), []).append((name, pin))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width == 0:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


# SIMULATION COPY
# Layout tools can give a buffer the name of the net it drives, which Verilog
# does not allow, so such instances are renamed in a copy for simulation.
def legal_copy(path, copy_path):
    with open(path) as text:
        source = text.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", source, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(3) in nets and match.group(2) not in ("wire", "input", "output", "inout", "assign", "module"):
            renamed += 1
            return f"{match.group(1)}{match.group(2)} {match.group(3)}_cell {match.group(4)}"
        return match.group(0)

    source = re.sub(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s+(\()", rename, source, flags=re.M)
    with open(copy_path, "w") as copy:
        copy.write(source)
    return renamed


# PHYSICAL CELLS
# Fill and tap cells have no pins and no Liberty function, so they get empty
# models. Any other cell without a model is an error.
def physical_models(modules, model_paths, out_path):
    defined = set()
    for path in model_paths:
        with open(path) as text:
            defined.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    empty = set()
    for module in modules.values():
        for cell, pins in module.instances.values():
            if cell in defined or cell in modules:
                continue
            if pins:
                raise ValueError(f"no model for cell {cell}")
            empty.add(cell)
    with open(out_path, "w") as stubs:
        for cell in sorted(empty):
            stubs.write(f"module {cell}; endmodule\n")
    return len(empty)


# BUILD STAMP
# A simulator build is kept while the digest of its sources and command is
# the same.
def build_digest(command, paths):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as source:
            digest.update(source.read())
    return digest.hexdigest()


def build_is_current(stamp_path, digest):
    try:
        with open(stamp_path) as stamp:
            return stamp.read().strip() == digest
    except OSError:
        return False

