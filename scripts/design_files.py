# ------------------------------------------------------------------
# design_files.py   LEF, DEF and netlist readers for own checks
# ------------------------------------------------------------------

import os
import re
from collections import defaultdict


class InputError(Exception):
    pass


def unescape(name):
    """Name as the timer prints it, without DEF or Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin directions of every macro and site."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("LEF %s is missing" % path)
        name = None
        pin = None
        skipping = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise InputError("no macro in %s" % " ".join(paths))
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = defaultdict(list)
        self.sections = set()


def parse_component(design, statement):
    words = statement.split()
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    design.components[unescape(words[1])] = {
        "master": words[2],
        "status": placed.group(1) if placed else "UNPLACED",
        "origin": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        "orient": placed.group(4) if placed else None,
    }


def parse_pin(design, statement):
    words = statement.split()
    net = re.search(r"\+ NET (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    design.pins[unescape(words[1])] = {
        "net": unescape(net.group(1)) if net else None,
        "direction": direction.group(1) if direction else None,
    }


def parse_net(design, statement):
    words = statement.split()
    body = statement.split(" + ")[0]
    design.nets[unescape(words[1])] = [(unescape(comp), unescape(pin)) for comp, pin in
                                       re.findall(r"\( (\S+) (\S+) \)", body)]


def parse_special(design, statement):
    """Straight wires of a special net: layer, width and end points."""
    net = unescape(statement.split()[1])
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        wire = re.match(r"(\S+) (\d+)(.*)", part)
        if wire is None:
            continue
        layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
        shape = re.search(r"\+ SHAPE (\w+)", rest)
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) == 2:
            design.special[net].append({"layer": layer, "width": width, "points": points,
                                        "shape": shape.group(1) if shape else None})


PARSERS = {"COMPONENTS": parse_component, "PINS": parse_pin, "NETS": parse_net,
           "SPECIALNETS": parse_special}


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
    if not os.path.exists(path):
        raise InputError("DEF %s is missing" % path)
    design = Design()
    section = None
    statement = []
    in_routing = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("ROW "):
                    words = text.split()
                    design.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                        "count": int(words[7]), "step": int(words[11])})
                elif text.split()[:1] and text.split()[0] in PARSERS:
                    section = text.split()[0]
                    design.sections.add(section)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section not in sections:
                continue

            # Routed wires of signal nets are long and unused here
            if section == "NETS":
                if text.startswith("- "):
                    statement = [text]
                    in_routing = False
                elif text.startswith("+"):
                    in_routing = True
                elif not in_routing and not text.startswith("NEW"):
                    statement.append(text)
                if text.endswith(";"):
                    parse_net(design, " ".join(statement))
                    statement = []
                continue

            statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                if joined.startswith("- "):
                    PARSERS[section](design, joined)
                statement = []
    if design.die is None:
        raise InputError("DEF %s has no die area" % path)
    for wanted in sections:
        if wanted not in design.sections and wanted != "SPECIALNETS":
            raise InputError("DEF %s has no %s section" % (path, wanted))
    return design


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
CONSTANT = r"\d+'[bh][0-9a-fA-F]+"
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + "|" + CONSTANT + r"|)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def read_verilog(path):
    """Flat structural netlist as components, ports and nets."""
    if not os.path.exists(path):
        raise InputError("netlist %s is missing" % path)
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    design = Design()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if body is None:
        raise InputError("no module in %s" % path)
    nets = defaultdict(list)
    aliases = []
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declared = DECLARATION.match(statement)
        if declared:
            direction, high, low, names = declared.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(low) <= int(high) else -1
                    bits = ["%s[%d]" % (name, i) for i in range(int(low), int(high) + step, step)]
                for bit in bits:
                    design.pins[bit] = {"net": bit, "direction": direction.upper()}
                    nets[bit].append(("PIN", bit))
            continue
        if statement.startswith("assign"):
            sides = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + "|" + CONSTANT + r")\s*$",
                             statement)
            if sides is None:
                raise InputError("cannot read the statement '%s' in %s" % (statement[:80], path))
            if "'" not in sides.group(2):
                aliases.append(tuple(unescape(re.sub(r"\s+\[", "[", side)) for side in sides.groups()))
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            raise InputError("cannot read the statement '%s' in %s" % (statement[:80], path))
        master, name, connections = instance.groups()
        name = unescape(name)
        design.components[name] = {"master": master, "status": None, "origin": None, "orient": None}
        found = CONNECTION.findall(connections)
        if len(found) != len(re.findall(r"(?:^|,)\s*\.\s*\w+\s*\(", connections)):
            raise InputError("cannot read the connections of %s in %s" % (name, path))
        for pin, net in found:
            net = net.strip()
            if net.startswith("{"):
                # A bus pin joined to single nets, most significant bit first
                bits = re.findall(IDENTIFIER + "|" + CONSTANT, net[1:-1])
                pairs = [("%s[%d]" % (pin, len(bits) - 1 - i), bit) for i, bit in enumerate(bits)]
            else:
                pairs = [(pin, net)]
            for bit_pin, bit_net in pairs:
                bit_net = bit_net.strip()
                if bit_net and "'" not in bit_net:
                    nets[unescape(re.sub(r"\s+\[", "[", bit_net))].append((name, bit_pin))

    # Names joined by assign statements become one net
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[find(left)] = find(right)
    merged = defaultdict(list)
    for net, terms in nets.items():
        merged[find(net)] += terms
    design.nets = dict(merged)
    design.sections = {"COMPONENTS", "PINS", "NETS"}
    return design


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Connectivity:
    """Drivers, loads and pin nets of a flat design."""

    def __init__(self, design, masters):
        self.components = design.components
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        self.ports_on = defaultdict(list)
        for net, terms in design.nets.items():
            for comp, pin in terms:
                if comp == "PIN":
                    self.port_net[pin] = net
                    self.ports_on[net].append(pin)
                    continue
                self.net_of[(comp, pin)] = net
                if not self.is_output(comp, pin):
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.components[comp]["master"]

    def is_output(self, comp, pin):
        master = self.masters.get(self.master(comp))
        if master is None:
            raise InputError("cell %s of %s is in no LEF" % (self.master(comp), comp))
        return master["pins"].get(pin) == "OUTPUT"

    def repeater(self, comp):
        """Output pin and inversion of a buffer, delay cell or inverter."""
        match = re.search(r"_(buf|dlygate\w*|inv)_\d+$", self.master(comp))
        if match is None:
            return None
        output = "Y" if match.group(1) == "inv" else "X"
        return output, match.group(1) == "inv"
