#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   Placed vwc against its floorplan and scan targets
# ------------------------------------------------------------------
"""Check a placed DEF of vwc and its flow settings against the targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_TARGET = 62.0
UTILIZATION_RANGE = (60.0, 64.0)
CHANNEL_MIN_UM = 80.0
ROUTING_LAYERS = ("Metal1", "Metal5")

WEST_STRIP = ["u_in_fifo0", "u_in_fifo1", "u_in_fifo2",
              "u_queue_lo", "u_queue_hi", "u_win_list"]
EAST_STRIP = ["u_out_fifo0", "u_out_fifo1", "u_out_fifo2",
              "u_out_fifo3", "u_out_fifo4", "u_out_fifo5"]

# South and north pin spans, from the die's centre line in microns
MEMORY_PORT_X = (-605.0, 295.0)
PASS_THROUGH_X = (445.0, 725.0)
PASS_THROUGH_SLACK_UM = 20.0
CORE_CLK_X = -155.0
CORE_CLK_SLACK_UM = 10.0
PIN_EDGE_SLACK_UM = 1.0

CHAINS = [("core_clk", 12), ("vin0_clk", 1), ("vin1_clk", 1),
          ("vin2_clk", 1), ("vout_clk", 1), ("pclk", 1)]
CHAIN_SPREAD = 0.05

FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.stage1_q")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

def flow_settings(config):
    """Evaluate the design config and the platform config with make."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = ["PLATFORM", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
             "ADDITIONAL_LEFS", "SC_LEF", "TECH_LEF"]
    makefile = (
        "include $(DESIGN_CONFIG)\n"
        "PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)\n"
        "include $(PLATFORM_DIR)/config.mk\n"
        "print:\n"
        + "".join("\t@echo '%s=$(%s)'\n" % (name, name) for name in names))
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "-", "print",
         "DESIGN_CONFIG=" + os.path.abspath(config), "FLOW_HOME=" + flow_home],
        input=makefile, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError("cannot evaluate %s: %s" % (config, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.split()
    return settings


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions of every macro and site."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("LEF %s is missing" % path)
        name = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise InputError("DEF %s is missing" % path)
    design = {"units": 1000, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[11])))
                elif text.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    if design["die"] is None or not design["components"]:
        raise InputError("DEF %s has no die area or no components" % path)
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("- "):
        return
    words = statement.split()
    name = unescape(words[1])
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(n) for n in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    elif section == "NETS":
        body = statement.split("+")[0]
        design["nets"][name] = [(unescape(comp), pin) for comp, pin in
                                re.findall(r"\( (\S+) (\S+) \)", body)]


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL  " + message)

    def note(self, message):
        print("      " + message)


def core_box(design):
    """Bounding box of the rows, which cutting round the macros keeps."""
    if not design["rows"]:
        raise InputError("DEF has no rows")
    boxes = []
    for site, x, y, count, step in design["rows"]:
        height = round(design["sites"][site]["size"][1] * design["units"])
        boxes.append((x, y, x + count * step, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_boxes(design, masters):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        x, y = component["origin"] or (0, 0)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
    return boxes


def find_macro(boxes, fragment):
    pattern = re.compile(r"(^|[./])%s([./]|$)" % re.escape(fragment))
    found = [name for name in boxes if pattern.search(name)]
    return found[0] if len(found) == 1 else None


def check_macros(design, masters, report):
    units = design["units"]
    core = core_box(design)
    boxes = macro_boxes(design, masters)
    if len(boxes) != len(WEST_STRIP) + len(EAST_STRIP):
        report.fail("%d macros placed, %d expected" % (len(boxes), len(WEST_STRIP) + len(EAST_STRIP)))
    for strip, side in ((WEST_STRIP, "west"), (EAST_STRIP, "east")):
        below = core[1]
        for fragment in strip:
            name = find_macro(boxes, fragment)
            if name is None:
                report.fail("macro %s not found exactly once" % fragment)
                continue
            component = design["components"][name]
            x1, y1, x2, y2 = boxes[name]
            if component["status"] not in ("FIXED", "FIRM"):
                report.fail("%s is %s, not fixed" % (fragment, component["status"]))
            if component["orient"] != "N":
                report.fail("%s has orientation %s, not R0 (N)" % (fragment, component["orient"]))
            edge_gap = (x1 - core[0]) if side == "west" else (core[2] - x2)
            if abs(edge_gap) > 1:
                report.fail("%s is %.2f um from the core's %s edge" % (fragment, edge_gap / units, side))
            channel = (y1 - below) / units
            if channel < CHANNEL_MIN_UM:
                report.fail("%s has a channel of %.1f um below it" % (fragment, channel))
            report.note("%-12s %-6s (%8.2f, %8.2f) %s  channel %6.1f um"
                        % (fragment, side, x1 / units, y1 / units, component["orient"], channel))
            below = y2
    return boxes


def check_keepouts(design, masters, boxes, report):
    units = design["units"]
    keepouts = []
    for name, (x1, y1, x2, y2) in boxes.items():
        halo = design["components"][name]["halo"]
        if halo is None:
            report.fail("macro %s has no halo" % name)
            halo = (0, 0, 0, 0)
        keepouts.append((name, x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3]))
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.fail("cell %s has master %s, which no LEF holds" % (name, component["master"]))
            continue
        if master["class"] == "BLOCK" or component["origin"] is None:
            continue
        width, height = master["size"]
        x, y = component["origin"]
        cx2 = x + round(width * units)
        cy2 = y + round(height * units)
        for macro, kx1, ky1, kx2, ky2 in keepouts:
            if x < kx2 and cx2 > kx1 and y < ky2 and cy2 > ky1:
                intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        report.fail("%d cells inside the keep-out of %s" % (count, macro))
    if not intruders:
        report.note("no cell inside a macro or its halo")


def check_utilization(design, masters, report):
    units = design["units"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        if component["origin"] is None:
            unplaced += 1
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not re.search(r"_(fill|decap)_", component["master"]):
            cell_area += width * height
    if unplaced:
        report.fail("%d components are not placed" % unplaced)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.note("core %.0f um2, cells %.0f um2, macros %.0f um2" % (core_area, cell_area, macro_area))
    report.note("utilization %.1f %% (target %.0f %%)" % (utilization, UTILIZATION_TARGET))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        report.fail("utilization %.1f %% is outside %.0f to %.0f %%" % ((utilization,) + UTILIZATION_RANGE))


def pin_side(design, location):
    """Nearest die edge and the distance to it, in DEF units."""
    x, y = location
    x1, y1, x2, y2 = design["die"]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


def channel_span(design, boxes, fragment):
    """Y span between the macro below (or the core edge) and the macro."""
    name = find_macro(boxes, fragment)
    if name is None:
        return None
    x1, y1, x2, y2 = boxes[name]
    below = core_box(design)[1]
    for other in boxes.values():
        if other[3] <= y1 and other[0] == x1:
            below = max(below, other[3])
    return (below, y1)


def pin_rules(design, boxes):
    """Edge and span of every port, by interface."""
    units = design["units"]
    rules = []
    for port in (0, 1, 2):
        span = channel_span(design, boxes, "u_in_fifo%d" % port)
        rules.append((r"vin%d_(clk|rst_n|data\[\d+\])$" % port, "west", span, None))
    for tile in range(6):
        span = channel_span(design, boxes, "u_out_fifo%d" % tile)
        rules.append((r"vout%d_data\[\d+\]$" % tile, "east", span, None))
    centre = round((design["die"][0] + design["die"][2]) / 2 / units)
    memory = tuple((centre + v) * units for v in MEMORY_PORT_X)
    through = ((centre + PASS_THROUGH_X[0] - PASS_THROUGH_SLACK_UM) * units,
               (centre + PASS_THROUGH_X[1] + PASS_THROUGH_SLACK_UM) * units)
    clock = ((centre + CORE_CLK_X - CORE_CLK_SLACK_UM) * units,
             (centre + CORE_CLK_X + CORE_CLK_SLACK_UM) * units)
    rules += [
        (r"vout_(clk|rst_n)$", "east", None, None),
        (r"core_clk$", "south", None, clock),
        (r"(core_rst_n|mem_\w+(\[\d+\])?)$", "south", None, memory),
        (r"pt_in\[\d+\]$", "south", None, through),
        (r"pt_out\[\d+\]$", "north", None, through),
        (r"(pclk|presetn|apb_\w+(\[\d+\])?)$", "north", None, None),
        (r"scan_(en|mode|in\[\d+\]|out\[\d+\])$", "north", None, None),
    ]
    return rules


def check_pins(design, boxes, settings, report):
    units = design["units"]
    rules = [(re.compile(pattern), side, span, xs) for pattern, side, span, xs in pin_rules(design, boxes)]
    low, high = ROUTING_LAYERS
    allowed = {"Metal%d" % n for n in range(int(low[-1]), int(high[-1]) + 1)}
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next((r for r in rules if r[0].match(name)), None)
        if rule is None:
            report.fail("port %s belongs to no interface" % name)
            continue
        pattern, side, span, xs = rule
        if pin["location"] is None:
            report.fail("port %s is not placed" % name)
            continue
        if pin["layer"] not in allowed:
            report.fail("port %s is on %s" % (name, pin["layer"]))
        actual, depth = pin_side(design, pin["location"])
        x, y = pin["location"]
        if actual != side:
            report.fail("port %s is on the %s edge, not %s" % (name, actual, side))
        elif depth > PIN_EDGE_SLACK_UM * units:
            report.fail("port %s is %.1f um inside the %s edge" % (name, depth / units, side))
        elif span is not None and not span[0] <= y <= span[1]:
            report.fail("port %s at y = %.1f is outside its channel %.1f to %.1f um"
                        % (name, y / units, span[0] / units, span[1] / units))
        elif xs is not None and not xs[0] <= x <= xs[1]:
            report.fail("port %s at x = %.1f is outside %.1f to %.1f um"
                        % (name, x / units, xs[0] / units, xs[1] / units))
        counts[side] += 1
    report.note("ports by edge: " + ", ".join("%s %d" % item for item in sorted(counts.items())))


def check_layers(settings, report):
    low = settings.get("MIN_ROUTING_LAYER", [""])[0]
    high = settings.get("MAX_ROUTING_LAYER", [""])[0]
    report.note("routing layers %s to %s" % (low, high))
    if (low, high) != ROUTING_LAYERS:
        report.fail("routing layers are %s to %s, not %s to %s" % ((low, high) + ROUTING_LAYERS))


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        self.ports_on = defaultdict(list)
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                if comp == "PIN":
                    self.port_net[unescape(pin)] = net
                    self.ports_on[net].append(unescape(pin))
                    continue
                self.net_of[(comp, pin)] = net
                if self.is_output(comp, pin):
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.components[comp]["master"]

    def is_output(self, comp, pin):
        master = self.masters.get(self.master(comp), {"pins": {}})
        direction = master["pins"].get(pin)
        if direction is None:
            return pin in OUTPUT_PINS
        return direction == "OUTPUT"

    def is_repeater(self, comp):
        return re.search(r"_(buf|inv|dlygate4sd[123])_\d+$", self.master(comp)) is not None

    def clock_root(self, net, memo):
        path = []
        while net not in memo:
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                memo[net] = (self.ports_on[net] or [None])[0]
                break
            comp, _ = driver
            pin = "CLK" if (comp, "CLK") in self.net_of else "A"
            if (comp, pin) not in self.net_of or not (self.is_repeater(comp) or pin == "CLK"):
                memo[net] = None
                break
            net = self.net_of[(comp, pin)]
        for visited in path:
            memo[visited] = memo[net]
        return memo[net]

    def forward(self, net):
        """Scan inputs and ports reached from a net through repeaters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.loads[current]:
                if pin == "SCD":
                    found.append(comp)
                elif self.is_repeater(comp):
                    output = next((p for p in ("X", "Y") if (comp, p) in self.net_of), None)
                    if output:
                        stack.append(self.net_of[(comp, output)])
            found += ["PIN:" + p for p in self.ports_on[current]]
        return found


def check_chains(design, masters, report):
    netlist = Netlist(design, masters)
    flops = [name for name, c in design["components"].items()
             if "SCD" in masters.get(c["master"], {"pins": {}})["pins"]]
    plain = [name for name, c in design["components"].items()
             if re.match(r"sg13g2_dfrbp", c["master"])]
    if plain:
        report.fail("%d flops have no scan input, such as %s" % (len(plain), plain[0]))
    report.note("%d scan flops" % len(flops))

    memo = {}
    domain = {}
    for flop in flops:
        clock_net = netlist.net_of.get((flop, "CLK"))
        domain[flop] = netlist.clock_root(clock_net, memo) if clock_net else None
    unclocked = [f for f in flops if domain[f] is None]
    if unclocked:
        report.fail("%d scan flops trace to no clock port, such as %s" % (len(unclocked), unclocked[0]))

    enable_net = netlist.port_net.get("scan_en")
    enabled = set()
    if enable_net:
        stack = [enable_net]
        while stack:
            net = stack.pop()
            for comp, pin in netlist.loads[net]:
                if pin == "SCE":
                    enabled.add(comp)
                elif netlist.is_repeater(comp):
                    output = next((p for p in ("X", "Y") if (comp, p) in netlist.net_of), None)
                    if output:
                        stack.append(netlist.net_of[(comp, output)])
    missing = [f for f in flops if f not in enabled]
    if missing:
        report.fail("%d scan flops are not enabled by scan_en, such as %s" % (len(missing), missing[0]))

    index = 0
    chained = set()
    lengths = defaultdict(list)
    for clock, count in CHAINS:
        for _ in range(count):
            port_in = "scan_in[%d]" % index
            port_out = "scan_out[%d]" % index
            net = netlist.port_net.get(port_in)
            chain = []
            ending = None
            while net is not None:
                reached = netlist.forward(net)
                cells = [r for r in reached if not r.startswith("PIN:")]
                ports = [r[4:] for r in reached if r.startswith("PIN:")]
                if len(cells) > 1:
                    report.fail("chain %d branches after %d flops" % (index, len(chain)))
                    break
                if cells:
                    flop = cells[0]
                    if flop in chained:
                        report.fail("chain %d loops back to %s" % (index, flop))
                        break
                    chain.append(flop)
                    chained.add(flop)
                    net = netlist.net_of.get((flop, "Q")) or netlist.net_of.get((flop, "Q_N"))
                    continue
                ending = ports[0] if ports else None
                break
            if ending != port_out:
                report.fail("chain %d from %s ends at %s, not %s" % (index, port_in, ending, port_out))
            domains = {domain[f] for f in chain}
            if domains != {clock}:
                report.fail("chain %d holds flops of %s, not %s alone"
                            % (index, ", ".join(sorted(str(d) for d in domains)), clock))
            if chain and FIRST_STAGE.search(chain[-1]):
                report.fail("chain %d ends on the synchronizer first stage %s" % (index, chain[-1]))
            lengths[clock].append(len(chain))
            report.note("chain %2d  %-8s %5d flops" % (index, clock, len(chain)))
            index += 1
    for clock, values in lengths.items():
        if values and max(values) > (1 + CHAIN_SPREAD) * min(values) + 1:
            report.fail("%s chains range from %d to %d flops" % (clock, min(values), max(values)))
    left = [f for f in flops if f not in chained]
    if left:
        report.fail("%d scan flops are on no chain, such as %s" % (len(left), left[0]))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        settings = flow_settings(args.config)
        lefs = settings.get("TECH_LEF", []) + settings.get("SC_LEF", []) + settings.get("ADDITIONAL_LEFS", [])
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        design["sites"] = masters
        if any(row[0] not in masters for row in design["rows"]):
            raise InputError("a row site is in no LEF")
    except InputError as error:
        print("FAIL  " + str(error))
        return 2

    report = Report()
    print("Layers")
    check_layers(settings, report)
    print("Utilization")
    check_utilization(design, masters, report)
    print("Macros")
    boxes = check_macros(design, masters, report)
    print("Keep-outs")
    check_keepouts(design, masters, boxes, report)
    print("Ports")
    check_pins(design, boxes, settings, report)
    print("Scan chains")
    check_chains(design, masters, report)

    if report.failures:
        print("check_floorplan: %d failures" % len(report.failures))
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
