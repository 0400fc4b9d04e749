#!/usr/bin/env python3
"""Turn output ports of a structural netlist into plain wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_output: no port {' '.join(missing)} in {source}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?){re.escape(port)}\s*;",
                              rf"\1wire {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_output: no output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
