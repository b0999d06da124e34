#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on good and altered layouts
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
PLACED_DEF = os.environ.get(
    "PLACED_DEF", os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "vwc", "base", "3_place.def"))


def run_check(def_file, config=CONFIG):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--config", config],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# ------------------------------------------------------------------
# DEF edits
# ------------------------------------------------------------------

def section(text, name):
    begin = text.index("\n%s " % name) + 1
    return begin, text.index("\nEND %s" % name, begin)


def statement(text, section_name, name):
    """Start and end of one object's statement in a section."""
    begin, end = section(text, section_name)
    found = re.compile(r"^\s*- %s\s" % re.escape(name), re.M).search(text, begin, end)
    if found is None:
        raise AssertionError("%s holds no %s" % (section_name, name))
    return found.start(), text.index(";", found.start()) + 1


def edit_statement(text, section_name, name, edit):
    start, stop = statement(text, section_name, name)
    changed = edit(text[start:stop])
    if changed == text[start:stop]:
        raise AssertionError("the edit left %s unchanged" % name)
    return text[:start] + changed + text[stop:]


def net_holding(text, term):
    """Start and end of the one net statement that holds a term."""
    begin, end = section(text, "NETS")
    index = text.find(term, begin, end)
    if index < 0 or text.find(term, index + 1, end) >= 0:
        raise AssertionError("%s is not on exactly one net" % term)
    start = text.rfind("\n", begin, index) + 1
    while text[start:text.index("\n", start)].split()[0] != "-":
        start = text.rfind("\n", begin, start - 1) + 1
    return start, text.index(";", index) + 1


def chain_end(text, index):
    """The flop that drives scan_out[index], through any repeaters."""
    start, stop = statement(text, "NETS", "scan_out[%d]" % index)
    while True:
        driver = re.search(r"\( (\S+) (Q|Q_N|X|Y) \)", text[start:stop])
        if driver is None:
            raise AssertionError("no driver of chain %d found" % index)
        if driver.group(2) in ("Q", "Q_N"):
            return driver.group(1)
        start, stop = net_holding(text, "( %s A )" % driver.group(1))


def move_terms(text, terms, net):
    """Take terms off the net that holds them and put them on another."""
    start, stop = net_holding(text, terms[0])
    source = text[start:stop]
    for term in terms:
        if source.count(term) != 1:
            raise AssertionError("%s is not on the net of %s" % (term, terms[0]))
        source = source.replace(" " + term, "", 1)
    text = text[:start] + source + text[stop:]
    port = "( PIN %s )" % net
    return edit_statement(text, "NETS", net, lambda old: old.replace(port, " ".join([port] + terms), 1))


def swap_names(text, first, second):
    """Exchange two instances' names, so each takes the other's place."""
    marker = " \0 "
    text = text.replace(" %s " % first, marker)
    text = text.replace(" %s " % second, " %s " % first)
    return text.replace(marker, " %s " % second)


def move_pin(text, name, x=None, y=None):
    def place(old):
        location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", old)
        new_x = location.group(2) if x is None else str(x)
        new_y = location.group(3) if y is None else str(y)
        return old.replace(location.group(0), "+ %s ( %s %s )" % (location.group(1), new_x, new_y))
    return edit_statement(text, "PINS", name, place)


def pin_location(text, name):
    start, stop = statement(text, "PINS", name)
    location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:stop])
    return int(location.group(1)), int(location.group(2))


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

class CheckFloorplan(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        if not os.path.exists(PLACED_DEF):
            raise AssertionError("placed DEF %s is missing; run the flow through placement" % PLACED_DEF)
        with open(PLACED_DEF) as handle:
            cls.layout = handle.read()
        cls.die = tuple(int(n) for n in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                                  cls.layout).groups())

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="check_floorplan_")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def expect_failure(self, text, message, config=CONFIG, alone=False):
        path = os.path.join(self.folder, "altered.def")
        with open(path, "w") as handle:
            handle.write(text)
        status, output = run_check(path, config)
        self.assertEqual(status, 1, output)
        self.assertRegex(output, message)
        if alone:
            self.assertIn("check_floorplan: 1 failures", output)

    def test_placed_design_passes(self):
        status, output = run_check(PLACED_DEF)
        self.assertEqual(status, 0, output)

    # Macros and keep-outs

    def test_flipped_macro_fails(self):
        text = edit_statement(self.layout, "COMPONENTS", "u_out_fifo2.u_ram.u_macro",
                              lambda old: re.sub(r"\) N ", ") FS ", old))
        self.expect_failure(text, r"u_out_fifo2 has orientation FS")

    def test_moved_macro_fails(self):
        text = edit_statement(self.layout, "COMPONENTS", "u_in_fifo1.u_ram.u_macro",
                              lambda old: re.sub(r"\( (\d+) (\d+) \)",
                                                 lambda m: "( %d %s )" % (int(m.group(1)) + 30000, m.group(2)), old))
        self.expect_failure(text, r"u_in_fifo1 is 30\.00 um from the core's west edge")

    def test_cell_in_halo_fails(self):
        begin, end = section(self.layout, "COMPONENTS")
        cell = re.compile(r"^\s*- \S+ sg13g2_(?!fill)\w+ \+ PLACED \( -?\d+ -?\d+ \) \w+", re.M).search(
            self.layout, begin, end)
        moved = re.sub(r"\( -?\d+ -?\d+ \) \w+$", "( 2600000 200000 ) N", cell.group(0))
        text = self.layout[:cell.start()] + moved + self.layout[cell.end():]
        self.expect_failure(text, r"cells inside the keep-out of u_out_fifo0")

    # Utilization

    def test_low_utilization_fails(self):
        # A row at y = 2200 um makes the core 136 um taller
        first_row = re.search(r"^ROW (\S+) (\S+) (\d+) (\d+) (.*)$", self.layout, re.M)
        extra = "ROW ROW_extra %s %s 2200000 %s" % (first_row.group(2), first_row.group(3), first_row.group(5))
        text = self.layout[:first_row.start()] + extra + "\n" + self.layout[first_row.start():]
        self.expect_failure(text, r"utilization 58\.\d % is outside 60 to 64 %", alone=True)

    def test_high_utilization_fails(self):
        # A second copy of every a22oi cell, placed on the first, adds
        # about 3 % of cell area without touching nets or halos.
        begin, end = section(self.layout, "COMPONENTS")
        copied = re.sub(r"^(\s*- )(\S+)( sg13g2_a22oi_1 .*)$", r"\1\2\3\n\1\2_copy\3",
                        self.layout[begin:end], flags=re.M)
        text = self.layout[:begin] + copied + self.layout[end:]
        self.expect_failure(text, r"utilization 6[5-9]\.\d % is outside 60 to 64 %", alone=True)

    # Ports

    def test_pin_on_wrong_edge_fails(self):
        text = move_pin(self.layout, "vin1_data[0]", x=self.die[2] - 360)
        self.expect_failure(text, r"port vin1_data\[0\] is on the east edge, not west", alone=True)

    def test_pin_inside_die_fails(self):
        _, y = pin_location(self.layout, "apb_psel")
        text = move_pin(self.layout, "apb_psel", y=y - 400000)
        self.expect_failure(text, r"port apb_psel is 400\.4 um inside the north edge", alone=True)

    def test_pin_outside_its_channel_fails(self):
        _, y = pin_location(self.layout, "vin1_data[0]")
        text = move_pin(self.layout, "vin0_data[0]", y=y)
        self.expect_failure(text, r"port vin0_data\[0\] at y = %.1f is outside its channel" % (y / 1000),
                            alone=True)

    def test_core_clock_pin_off_centre_fails(self):
        centre = round((self.die[0] + self.die[2]) / 2000)
        text = move_pin(self.layout, "core_clk", x=(centre + 100) * 1000)
        self.expect_failure(text, r"port core_clk at x = %d\.0 is outside %d\.0 to %d\.0 um"
                            % (centre + 100, centre - 165, centre - 145), alone=True)

    def test_pin_on_top_metal_fails(self):
        text = edit_statement(self.layout, "PINS", "vout3_data[5]",
                              lambda old: re.sub(r"\+ LAYER Metal\d ", "+ LAYER TopMetal2 ", old))
        self.expect_failure(text, r"port vout3_data\[5\] is on TopMetal2", alone=True)

    # Routing layers

    def test_routing_on_top_metal_fails(self):
        with open(CONFIG) as handle:
            settings = handle.read()
        line = re.compile(r"^export MAX_ROUTING_LAYER\s*=\s*Metal5$", re.M)
        self.assertEqual(len(line.findall(settings)), 1)
        config = os.path.join(self.folder, "config.mk")
        with open(config, "w") as handle:
            handle.write(line.sub("export MAX_ROUTING_LAYER = TopMetal1", settings))
        self.expect_failure(self.layout, r"routing layers are Metal1 to TopMetal1, not Metal1 to Metal5",
                            config=config, alone=True)

    # Scan chains

    def test_chains_per_domain_fail(self):
        # Every vin0_clk flop on core_clk leaves 13 core chains and none
        # for vin0_clk.
        start, stop = statement(self.layout, "NETS", "vin0_clk")
        terms = re.findall(r"\( \S+ CLK \)", self.layout[start:stop])
        self.assertGreater(len(terms), 16)
        text = move_terms(self.layout, terms, "core_clk")
        self.expect_failure(text, r"chain 12 holds flops of core_clk, not vin0_clk alone", alone=True)

    def test_chain_across_domains_fails(self):
        flop = chain_end(self.layout, 5)
        text = move_terms(self.layout, ["( %s CLK )" % flop], "vout_clk")
        self.expect_failure(text, r"chain 5 holds flops of core_clk, vout_clk, not core_clk alone", alone=True)

    def test_chain_ending_on_first_stage_fails(self):
        begin, end = section(self.layout, "COMPONENTS")
        first_stage = re.compile(r"^\s*- (u_core_rst_sync\.stage1_q\S*) ", re.M).search(
            self.layout, begin, end).group(1)
        text = swap_names(self.layout, chain_end(self.layout, 0), first_stage)
        self.assertEqual(chain_end(text, 0), first_stage)
        self.expect_failure(text, r"chain 0 ends on the synchronizer first stage %s" % re.escape(first_stage),
                            alone=True)


if __name__ == "__main__":
    unittest.main(verbosity=2)