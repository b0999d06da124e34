#!/usr/bin/env python3
# ------------------------------------------------------------------
# remove_ports.py   Copy a netlist with some outputs made wires
# ------------------------------------------------------------------
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {source}")
        header = re.compile(r"(module\s+\w+\s*\()([^)]*)\)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match[2].split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is not in the port list of {source}")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
