#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_own_checks.py   Own sign-off scripts on good and bad inputs
# ------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
CELL_MODELS = os.environ.get("OWN_CELL_MODELS", os.path.join(ROOT, "build", "own", "cells", "sg13g2_cells.v"))

SRAMS = {
    "in": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "out": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "queue": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "list": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}
SRAM_NAMES = sorted(set(SRAMS.values()))
LEFS = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + \
       [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in SRAM_NAMES]
CHAINS = 17
CHAIN_CLOCKS = ["core_clk"] * 12 + ["vin0_clk", "vin1_clk", "vin2_clk", "vout_clk", "pclk"]


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    return result.returncode, result.stdout + result.stderr


def script(name, *arguments):
    return run([sys.executable, os.path.join(SCRIPTS, name)] + list(arguments))


# ------------------------------------------------------------------
# Small layouts
# ------------------------------------------------------------------

TEST_LEF = """VERSION 5.8 ;
SITE TestSite
  CLASS CORE ;
  SIZE 0.5 BY 4.0 ;
END TestSite
MACRO test_cell
  CLASS CORE ;
  SIZE 2.0 BY 4.0 ;
END test_cell
MACRO test_fill_1
  CLASS CORE SPACER ;
  SIZE 0.5 BY 4.0 ;
END test_fill_1
MACRO test_ram
  CLASS BLOCK ;
  SIZE 40.0 BY 40.0 ;
END test_ram
END LIBRARY
"""


def placed_def(cells, straps=("VDD", "VSS")):
    """A 100 x 100 um core of 25 rows, one 40 x 40 um macro and cells."""
    rows = ["ROW ROW_%d TestSite 0 %d N DO 200 BY 1 STEP 500 0 ;" % (i, i * 4000) for i in range(25)]
    components = ["- ram0 test_ram + FIXED ( 0 0 ) N ;"]
    components += ["- cell%d test_cell + PLACED ( %d %d ) N ;" % (i, 50000 + (i % 20) * 2000, 4000 * (i // 20))
                   for i in range(cells)]
    components += ["- fill0 test_fill_1 + PLACED ( 99500 96000 ) N ;"]
    special = []
    for index, net in enumerate(straps):
        wires = ["( %d 0 ) ( * 100000 )" % (10000 + 40000 * index + 80000 * k) for k in range(2)]
        routed = "\n      NEW ".join("TopMetal1 2200 + SHAPE STRIPE %s" % wire for wire in wires)
        special.append("- %s ( * %s ) + USE %s\n      + ROUTED %s ;"
                       % (net, net, "POWER" if net == "VDD" else "GROUND", routed))
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"] + rows + [
        "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS",
        "SPECIALNETS %d ;" % len(special)] + special + ["END SPECIALNETS", "END DESIGN", ""])


def limits(goal):
    text = 'kind = "block"\n'
    if goal:
        text += '[[goal]]\nfigure = "die_area_um2"\nmax = 40000\n'
    return text


# ------------------------------------------------------------------
# Small netlists
# ------------------------------------------------------------------

def scan_netlist(broken=False):
    """Seventeen short chains through repeaters and a clock gate."""
    lines = ["module vwc (core_clk, vin0_clk, vin1_clk, vin2_clk, vout_clk, pclk, core_rst_n,",
             "    scan_en, scan_mode, scan_in, scan_out);"]
    lines += [" input %s;" % port for port in
              ("core_clk", "vin0_clk", "vin1_clk", "vin2_clk", "vout_clk", "pclk", "core_rst_n", "scan_en",
               "scan_mode")]
    lines += [" input [16:0] scan_in;", " output [16:0] scan_out;"]
    lines.append(" sg13g2_tielo tie (.L_LO(low));")
    lines.append(" sg13g2_slgcp_1 gate (.CLK(core_clk), .GATE(low), .SCE(scan_mode), .GCLK(gated_clk));")
    for chain in range(CHAINS):
        previous = "scan_in[%d]" % chain
        for flop in range(3 + chain % 4):
            clock = "gated_clk" if chain == 0 and flop % 2 else CHAIN_CLOCKS[chain]
            name = "c%d_f%d" % (chain, flop)
            shift_in = previous
            if chain == 1 and flop == 1:
                lines.append(" sg13g2_inv_1 c1_inv_a (.A(%s), .Y(c1_n1));" % previous)
                lines.append(" sg13g2_inv_1 c1_inv_b (.A(c1_n1), .Y(c1_n2));")
                shift_in = "c1_n2"
            if chain == 2 and flop == 2:
                lines.append(" sg13g2_buf_1 c2_buf (.A(%s), .X(c2_b));" % previous)
                shift_in = "c2_b"
            if chain == 3 and flop == 1:
                lines.append(" sg13g2_dlygate4sd3_1 c3_hold (.A(%s), .X(c3_d));" % previous)
                shift_in = "c3_d"
            if broken and chain == 5 and flop == 2:
                shift_in = "%s_q" % name
            lines.append(" sg13g2_sdfrbpq_1 %s (.CLK(%s), .D(low), .RESET_B(core_rst_n), .SCD(%s), .SCE(scan_en), "
                         ".Q(%s_q));" % (name, clock, shift_in, name))
            previous = "%s_q" % name
        lines.append(" sg13g2_buf_1 out%d (.A(%s), .X(scan_out[%d]));" % (chain, previous, chain))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def clock_netlist(slow_flop=False, slow_lane=False):
    """Every clock with its macro pins, a few flops and the capture lanes."""
    ports = ["core_clk", "vout_clk", "pclk", "vin0_clk", "vin1_clk", "vin2_clk"]
    lines = ["module vwc (%s, vin0_data, vin1_data, vin2_data);" % ", ".join(ports)]
    lines += [" input %s;" % port for port in ports]
    lines += [" input [15:0] vin%d_data;" % port for port in range(3)]

    def macro(kind, name, a_clock, b_clock=None):
        pins = [".A_CLK(%s)" % a_clock] + ([".B_CLK(%s)" % b_clock] if b_clock else [])
        lines.append(" %s %s (%s);" % (SRAMS[kind], name, ", ".join(pins)))

    for port in range(3):
        macro("in", "in_fifo%d" % port, "vin%d_clk" % port, "core_clk")
    for tile in range(6):
        macro("out", "out_fifo%d" % tile, "core_clk", "vout_clk")
    macro("queue", "queue_lo", "core_clk", "core_clk")
    macro("queue", "queue_hi", "core_clk", "core_clk")
    macro("list", "win_list", "core_clk")

    lines.append(" sg13g2_buf_4 core_root (.A(core_clk), .X(core_leaf));")
    for flop in range(4):
        clock = "core_leaf"
        if slow_flop and flop == 3:
            for stage in range(12):
                lines.append(" sg13g2_buf_1 core_delay%d (.A(%s), .X(core_delay%d_x));" % (stage, clock, stage))
                clock = "core_delay%d_x" % stage
        lines.append(" sg13g2_sdfrbpq_1 core_f%d (.CLK(%s));" % (flop, clock))
    for flop in range(2):
        lines.append(" sg13g2_sdfrbpq_1 vout_f%d (.CLK(vout_clk));" % flop)
    lines.append(" sg13g2_sdfrbpq_1 apb_f0 (.CLK(pclk));")
    for port in range(3):
        lines.append(" sg13g2_buf_2 vin%d_branch (.A(vin%d_clk), .X(vin%d_leaf));" % (port, port, port))
        for lane in range(16):
            data = "vin%d_data[%d]" % (port, lane)
            if lane % 5 == 0:
                lines.append(" sg13g2_buf_1 vin%d_rep%d (.A(%s), .X(vin%d_d%d));" % (port, lane, data, port, lane))
                data = "vin%d_d%d" % (port, lane)
            if slow_lane and port == 0 and lane == 7:
                for stage in range(10):
                    lines.append(" sg13g2_buf_1 lane_delay%d (.A(%s), .X(lane_delay%d_x));" % (stage, data, stage))
                    data = "lane_delay%d_x" % stage
            lines.append(" sg13g2_sdfrbpq_1 vin%d_capture%d (.CLK(vin%d_leaf), .D(%s));"
                         % (port, lane, port, data))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CLOCK_SDC = """create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name vout_clk -period 13.468 [get_ports vout_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
foreach port {0 1 2} {
    create_clock -name vin${port}_clk -period 13.468 [get_ports vin${port}_clk]
    set_input_delay -clock vin${port}_clk -max 6.7 [get_ports vin${port}_data*]
    set_input_delay -clock vin${port}_clk -min 1.5 [get_ports vin${port}_data*]
}
"""

CLOCK_SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "vwc"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET core_clk 0.002
*CONN
*P core_clk I
*I core_root:A I
*CAP
1 core_clk 0.002
*END
"""


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

class OwnChecks(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="own_checks_")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    # Utilization

    def utilization(self, cells, goal):
        lef = self.write("test.lef", TEST_LEF)
        layout = self.write("test.def", placed_def(cells))
        limits_file = self.write("limits.toml", limits(goal))
        return script("utilization.py", "--def", layout, "--lef", lef, "--limits", limits_file)

    def test_utilization_in_range_passes(self):
        # 1,600 um2 of macro and 4,600 um2 of cells over 10,000 um2 of core
        status, output = self.utilization(cells=575, goal=True)
        self.assertEqual(status, 0, output)
        self.assertIn("62.00 %", output)

    def test_utilization_out_of_range_fails(self):
        status, output = self.utilization(cells=660, goal=True)
        self.assertEqual(status, 1, output)
        self.assertIn("is outside 60 to 64 %", output)

    def test_utilization_without_outline_goal_fails(self):
        status, output = self.utilization(cells=575, goal=False)
        self.assertEqual(status, 1, output)
        self.assertIn("not yet recomputed", output)

    # IR-drop feed points

    def test_power_sources_written(self):
        layout = self.write("test.def", placed_def(10))
        output_file = os.path.join(self.folder, "power.toml")
        status, output = script("power_sources.py", "--def", layout, "--output", output_file)
        self.assertEqual(status, 0, output)
        with open(output_file, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        self.assertEqual(sources["VDD"], [["TopMetal1", 10.0, 25.0], ["TopMetal1", 90.0, 25.0]])
        self.assertEqual(sources["VSS"], [["TopMetal1", 50.0, 75.0], ["TopMetal1", 130.0, 75.0]])

    def test_power_sources_without_ground_strap_fail(self):
        layout = self.write("test.def", placed_def(10, straps=("VDD",)))
        output_file = os.path.join(self.folder, "power.toml")
        status, output = script("power_sources.py", "--def", layout, "--output", output_file)
        self.assertEqual(status, 1, output)
        self.assertIn("no TopMetal1 stripe of VSS", output)
        self.assertFalse(os.path.exists(output_file))

    # Scan shift

    def scan_shift(self, netlist, chains_from):
        models = [CELL_MODELS, os.path.join(SCRIPTS, "models", "sg13g2_slgcp_1.v")]
        self.assertTrue(os.path.exists(CELL_MODELS), "cell models %s are missing" % CELL_MODELS)
        return script("scan_shift.py", "--netlist", netlist, "--chains-from", chains_from, "--lef", *LEFS,
                      "--models", *models, "--work", os.path.join(self.folder, "scan"), "--threads", "2")

    def test_scan_shift_passes_on_good_chains(self):
        good = self.write("good.v", scan_netlist())
        status, output = self.scan_shift(good, good)
        self.assertEqual(status, 0, output)
        self.assertIn("scan_shift: PASS", output)

    def test_scan_shift_fails_on_broken_chain(self):
        # The lengths come from the good netlist, as from the DEF of a
        # layout whose netlist was later damaged.
        good = self.write("good.v", scan_netlist())
        broken = self.write("broken.v", scan_netlist(broken=True))
        status, output = self.scan_shift(broken, good)
        self.assertEqual(status, 1, output)
        self.assertIn("chain 5 does not shift", output)
        self.assertNotIn("chain 4 does not shift", output)

    # Clock report

    def clock_report(self, netlist_text, sdc_text=CLOCK_SDC):
        netlist = self.write("clock.v", netlist_text)
        sdc = self.write("clock.sdc", sdc_text)
        spef = self.write("clock.spef", CLOCK_SPEF)
        libs = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
        libs += [os.path.join(KIT, "sg13g2_sram", "lib", name + "_slow_1p08V_125C.lib") for name in SRAM_NAMES]
        return script("clock_report.py", "--netlist", netlist, "--lef", *LEFS, "--mode", "func=" + sdc,
                      "--corner", "slow=" + ",".join(libs), "--spef", "slow=" + spef, "--tree-built",
                      "--work", os.path.join(self.folder, "clock"), "--lane-table", self.folder)

    def test_clock_report_passes_on_balanced_trees(self):
        status, output = self.clock_report(clock_netlist())
        self.assertEqual(status, 0, output)
        with open(os.path.join(self.folder, "lane_skew_vin0.csv")) as handle:
            self.assertEqual(len(handle.read().splitlines()), 17)

    def test_clock_report_fails_on_skew(self):
        status, output = self.clock_report(clock_netlist(slow_flop=True))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"FAIL  func slow: core_clk skew \d\.\d+ ns is over 0.6 ns")

    def test_clock_report_fails_on_lane_spread(self):
        status, output = self.clock_report(clock_netlist(slow_lane=True))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"FAIL  func slow: vin0_data lane spread \d\.\d+ ns on the hold side")

    def test_clock_report_fails_on_clock_slew_limit(self):
        limit = "set_max_transition 0.01 -clock_path [get_clocks core_clk]\n"
        status, output = self.clock_report(clock_netlist(), CLOCK_SDC + limit)
        self.assertEqual(status, 1, output)
        self.assertIn("Clock-path slew limits in the constraints: core_clk 0.010 ns", output)
        self.assertRegex(output, r"FAIL  func slow: core_clk slew \d\.\d+ ns at \S+ is over 0.010 ns")

    def test_clock_report_fails_when_the_timer_fails(self):
        status, output = self.clock_report(clock_netlist().replace("sg13g2_buf_4", "no_such_cell"))
        self.assertEqual(status, 1, output)
        self.assertIn("the timer exited with 1", output)
        self.assertIn("no lane table of vin0_data is written", output)
        self.assertFalse(os.path.exists(os.path.join(self.folder, "lane_skew_vin0.csv")))

    # Four-state reset check

    def xcheck(self, rtl_folder):
        code, files = run([sys.executable, "-c",
                           "import json; print(' '.join(json.load(open('design.json'))['files']))"], cwd=ROOT)
        self.assertEqual(code, 0, files)
        rtl = " ".join(os.path.join(rtl_folder, name) for name in files.split())
        return run(["make", "-s", "reset-xcheck-rtl", "XCHECK_RTL=" + rtl,
                    "XCHECK_DIR=" + os.path.join(self.folder, "xcheck")], cwd=ROOT)

    def test_reset_xcheck_passes_on_rtl(self):
        status, output = self.xcheck(ROOT)
        self.assertEqual(status, 0, output)
        self.assertIn("reset_xcheck: PASS", output)

    def test_reset_xcheck_fails_without_output_reset(self):
        rtl = os.path.join(self.folder, "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        path = os.path.join(rtl, "vwc_mem_port.sv")
        with open(path) as handle:
            text = handle.read()
        reset_line = "      mem_req_write <= 1'b0;\n"
        self.assertEqual(text.count("      mem_req_valid <= 1'b0;\n" + reset_line), 1)
        with open(path, "w") as handle:
            handle.write(text.replace("      mem_req_valid <= 1'b0;\n" + reset_line,
                                      "      mem_req_valid <= 1'b0;\n"))
        status, output = self.xcheck(self.folder)
        self.assertNotEqual(status, 0, output)
        self.assertIn("FAIL  mem_req_write is unknown", output)
        self.assertNotIn("FAIL  mem_req_valid", output)

    # Kit well rules on macro layouts

    def macro_wells(self, *gds):
        return script("macro_wells.py", "--gds", *gds, "--work", os.path.join(self.folder, "wells"))

    def test_macro_wells_passes_on_kit_macro(self):
        gds = os.path.join(KIT, "sg13g2_sram", "gds", SRAMS["list"] + ".gds")
        status, output = self.macro_wells(gds)
        self.assertEqual(status, 0, output)
        self.assertIn("macro-wells: PASS", output)

    def test_macro_wells_fails_on_close_wells(self):
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("close_wells")
        nwell = layout.layer(31, 0)
        top.shapes(nwell).insert(db.DBox(0.0, 0.0, 5.0, 20.0))
        top.shapes(nwell).insert(db.DBox(6.0, 0.0, 11.0, 20.0))
        gds = os.path.join(self.folder, "close_wells.gds")
        layout.write(gds)
        status, output = self.macro_wells(gds)
        self.assertNotEqual(status, 0, output)
        self.assertIn("NW.b1", output)
        self.assertIn("macro-wells: FAIL", output)


# ------------------------------------------------------------------
# Clock insertion and macro clock pins
# ------------------------------------------------------------------

def delayed(text, clock, stages):
    """Netlist with a chain of buffers between a clock port and its tree."""
    late = clock + "_late"
    chain = []
    net = clock
    for stage in range(stages):
        output = late if stage == stages - 1 else "%s_stage%d" % (clock, stage)
        chain.append(" sg13g2_buf_1 %s_delay%d (.A(%s), .X(%s));" % (clock, stage, net, output))
        net = output
    text = text.replace("(%s)" % clock, "(%s)" % late)
    return text.replace("endmodule", "\n".join(chain) + "\nendmodule")


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL  ")]


class ClockLimits(unittest.TestCase):

    setUp = OwnChecks.setUp
    tearDown = OwnChecks.tearDown
    write = OwnChecks.write
    clock_report = OwnChecks.clock_report

    def test_core_clock_insertion_fails(self):
        status, output = self.clock_report(delayed(clock_netlist(), "core_clk", 36))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"FAIL  func slow: core_clk insertion \d\.\d+ ns is over 3\.0 ns")
        self.assertEqual(len(failures(output)), 1, output)

    def test_vout_clock_insertion_fails(self):
        status, output = self.clock_report(delayed(clock_netlist(), "vout_clk", 34))
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"FAIL  func slow: vout_clk insertion \d\.\d+ ns is over 2\.7 ns")
        self.assertEqual(len(failures(output)), 1, output)

    def test_capture_clock_insertion_fails(self):
        # The delay is common to all lanes, so only the insertion fails
        status, output = self.clock_report(delayed(clock_netlist(), "vin0_clk", 14))
        self.assertEqual(status, 1, output)
        self.assertRegex(output,
                         r"FAIL  func slow: vin0_clk insertion to the capture flops \d\.\d+ ns is over 1\.2 ns")
        self.assertEqual(len(failures(output)), 1, output)

    def test_macro_clock_pin_on_wrong_clock_fails(self):
        text = clock_netlist()
        window_list = " %s win_list (.A_CLK(core_clk));" % SRAMS["list"]
        self.assertEqual(text.count(window_list), 1)
        status, output = self.clock_report(text.replace(window_list, window_list.replace("core_clk", "pclk")))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  func slow: core_clk reaches 13 macro clock pins, not 14", output)
        self.assertIn("FAIL  func slow: pclk reaches 1 macro clock pins, not 0", output)
        self.assertEqual(len(failures(output)), 2, output)


# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

MACRO_CELLS = [SRAMS["in"]] * 9 + [SRAMS["queue"]] * 2 + [SRAMS["list"]]


def synthesized_netlist(cells, macros=MACRO_CELLS, submodule=False):
    """Flat netlist written as synthesis writes it, one pin per line."""
    lines = ["module vwc(core_clk, a, y);", "  input core_clk;", "  input a;", "  output y;"]
    for index, macro in enumerate(macros):
        lines += ["  %s u_ram%d (" % (macro, index), "    .A_CLK(core_clk)", "  );"]
    for index in range(cells):
        lines += ["  sg13g2_inv_1 _%06d_ (" % index, "    .A(a),", "    .Y(y)", "  );"]
    if submodule:
        lines += ["  vwc_part u_part (", "    .a(a)", "  );"]
    lines.append("endmodule")
    if submodule:
        lines += ["module vwc_part(a);", "  input a;", "  sg13g2_inv_1 _0_ (", "    .A(a)", "  );", "endmodule"]
    return "\n".join(lines) + "\n"


class CellCount(unittest.TestCase):

    setUp = OwnChecks.setUp
    tearDown = OwnChecks.tearDown
    write = OwnChecks.write

    def cell_count(self, netlist):
        return script("cell_count.py", "--netlist", netlist, "--macros", *SRAM_NAMES,
                      "--expect-macros", "12", "--slots", "20")

    def test_count_in_range_passes(self):
        for cells in (99000, 110000, 121000):
            with self.subTest(cells=cells):
                status, output = self.cell_count(self.write("vwc.v", synthesized_netlist(cells)))
                self.assertEqual(status, 0, output)
                self.assertRegex(output, r"cells +%d " % cells)
                self.assertIn("cell count: PASS", output)

    def test_count_out_of_range_fails(self):
        # 98,012 is the count of the synthesized netlist at WINDOW_SLOTS = 20
        for cells, offset in ((98012, "-10.9"), (98999, "-10.0"), (121001, "10.0")):
            with self.subTest(cells=cells):
                status, output = self.cell_count(self.write("vwc.v", synthesized_netlist(cells)))
                self.assertEqual(status, 1, output)
                self.assertIn("FAIL  %d cells, %s%% from the planned 110000" % (cells, offset), output)
                self.assertEqual(len(failures(output)), 1, output)

    def test_two_modules_fail(self):
        status, output = self.cell_count(self.write("vwc.v", synthesized_netlist(110000, submodule=True)))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  2 modules in the netlist, not one flat module", output)

    def test_wrong_macro_count_fails(self):
        status, output = self.cell_count(self.write("vwc.v", synthesized_netlist(110000, MACRO_CELLS[1:])))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  11 macros, not 12", output)
        self.assertEqual(len(failures(output)), 1, output)

    def test_missing_netlist_fails(self):
        status, output = self.cell_count(os.path.join(self.folder, "vwc.v"))
        self.assertEqual(status, 1, output)
        self.assertIn("No such file", output)
        self.assertIn("cell count: FAIL", output)


# ------------------------------------------------------------------
# Scan shift through the simulator command
# ------------------------------------------------------------------

# Stands in for the simulator. It reads the chain lengths from the file
# that the check gives it by -f and reports each chain as shifted, with
# one fault of its own.
FAKE_SIMULATOR = r'''
import os
import re
import signal
import sys
import time

fault = sys.argv[1]
with open(sys.argv[sys.argv.index("-f") + 1]) as handle:
    found = re.findall(r"^\+chain_length_(\d+)=(\d+)$", handle.read(), re.M)
lengths = {int(chain): int(length) for chain, length in found}

if fault == "crash":
    os.kill(os.getpid(), signal.SIGSEGV)
if fault == "hang":
    time.sleep(60)

for chain, length in sorted(lengths.items()):
    if fault == "missing" and chain == 7:
        continue
    mismatches = "none" if fault == "garbled" and chain == 3 else "0"
    print("CHAIN %d length %d checked 256 mismatches %s first -1" % (chain, length, mismatches))
if fault != "no_end":
    print("SHIFT DONE cycles %d" % (max(lengths.values()) + 257))
'''


class ScanShiftCommand(unittest.TestCase):

    setUp = OwnChecks.setUp
    tearDown = OwnChecks.tearDown
    write = OwnChecks.write

    def shift(self, command, netlist_text=None, environment=None, timeout=120):
        chains = self.write("chains.v", scan_netlist())
        netlist = self.write("shifted.v", netlist_text) if netlist_text else chains
        models = os.environ.get("SCAN_MODELS", "").split()
        self.assertTrue(models, "SCAN_MODELS names no cell models")
        arguments = [sys.executable, os.path.join(SCRIPTS, "scan_shift.py"), "--netlist", netlist,
                     "--chains-from", chains, "--lef", *LEFS, "--models", *models,
                     "--work", os.path.join(self.folder, "scan"), "--threads", "2", "--timeout", str(timeout)]
        return run(arguments + (["--"] + command if command else []), env=environment)

    def fake(self, fault):
        return [sys.executable, self.write("fake_simulator.py", FAKE_SIMULATOR), fault]

    # The simulator of SCAN_SIM on the kit's cell models

    def test_kit_models_pass(self):
        self.assertTrue(os.environ.get("SCAN_SIM"), "SCAN_SIM gives no simulator command")
        status, output = self.shift([])
        self.assertEqual(status, 0, output)
        self.assertIn("scan_shift: PASS", output)
        with open(os.path.join(self.folder, "scan", "shift.f")) as handle:
            self.assertIn("+chain_length_5=4", handle.read().splitlines())

    def test_kit_models_fail_on_broken_chain(self):
        status, output = self.shift([], netlist_text=scan_netlist(broken=True))
        self.assertEqual(status, 1, output)
        self.assertIn("chain 5 does not shift", output)
        self.assertNotIn("chain 4 does not shift", output)

    # Faults of the simulator run

    def test_fake_simulator_passes(self):
        status, output = self.shift(self.fake("none"))
        self.assertEqual(status, 0, output)
        self.assertIn("scan_shift: PASS", output)

    def test_missing_chain_line_fails(self):
        status, output = self.shift(self.fake("missing"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  chain 7 gave no result", output)
        self.assertNotIn("chain 6 gave no result", output)

    def test_crash_fails(self):
        status, output = self.shift(self.fake("crash"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  the shift simulation exited with -11", output)

    def test_time_out_fails(self):
        status, output = self.shift(self.fake("hang"), timeout=2)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  the shift simulation ran past 2 s", output)

    def test_unreadable_result_fails(self):
        status, output = self.shift(self.fake("garbled"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  the shift simulation printed 'CHAIN 3 length 6 checked 256 mismatches none first -1', "
                      "which cannot be read", output)

    def test_missing_end_line_fails(self):
        status, output = self.shift(self.fake("no_end"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  the shift simulation printed no end line", output)

    def test_missing_command_fails(self):
        environment = {name: value for name, value in os.environ.items() if name != "SCAN_SIM"}
        status, output = self.shift([], environment=environment)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL  no simulator command given", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
