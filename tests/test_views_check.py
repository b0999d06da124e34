#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_views_check.py   Read-back of the views on good and bad inputs
# ------------------------------------------------------------------

import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "views_check.tcl")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                        "sg13g2_stdcell_slow_1p08V_125C.lib")
TIMER = os.environ.get("VIEW_TIMER", "sta")
CORNERS = ["slow", "typ", "fast"]

# ------------------------------------------------------------------
# One register between two ports
# ------------------------------------------------------------------

NETLIST = """module vwc (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q));
endmodule
"""

PARASITICS = """*SPEF "IEEE 1481-1998"
*DESIGN "vwc"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "0"
*DESIGN_FLOW "test"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET d 0.002
*CONN
*P d I
*I capture:D I
*CAP
1 d 0.001
2 capture:D 0.001
*RES
1 d capture:D 5.0
*END
"""

CONSTRAINTS = """create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 2.0 -clock clk [get_ports {d rst_n}]
set_output_delay 2.0 -clock clk [get_ports q]
"""

SOURCE_SETUP = "clock clk period 10.0000 sources clk\n"

ABSTRACT = """VERSION 5.8 ;
MACRO vwc
  CLASS BLOCK ;
  SIZE 20.0 BY 20.0 ;
  PIN clk
  END clk
  PIN rst_n
  END rst_n
  PIN d
  END d
  PIN q
  END q
END vwc
"""


def lane_table(missing=None):
    rows = ["corner,lane,capture_flop,clock_early_ns,clock_late_ns,data_min_ns,data_max_ns,hold_side_ns,setup_side_ns"]
    for corner in CORNERS:
        for lane in range(16):
            if (corner, lane) != missing:
                rows.append("%s,%d,capture_q[%d],0.5,0.6,0.2,0.3,0.4,0.2" % (corner, lane, lane))
    return "\n".join(rows) + "\n"


class ViewsCheck(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="views_check_")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def read_back(self, constraints=CONSTRAINTS, abstract=ABSTRACT, lanes=None):
        environment = dict(os.environ)
        environment.update({
            "VIEW_LIBS": CELL_LIB,
            "VIEW_NETLIST": self.write("vwc.v", NETLIST),
            "VIEW_SPEF": self.write("vwc.spef", PARASITICS),
            "VIEW_SDC": self.write("vwc_func.sdc", constraints),
            "VIEW_SETUP": self.write("vwc_func_source.txt", SOURCE_SETUP),
            "VIEW_MODELS": "",
            "VIEW_LEF": self.write("vwc.lef", abstract),
            "VIEW_LANES": self.write("vwc_lane_skew_vin0.csv", lanes or lane_table()),
            "VIEW_CORNERS": " ".join(CORNERS),
            "VIEW_WORK": self.folder,
        })
        result = subprocess.run([TIMER, "-no_init", "-exit", CHECK], capture_output=True, text=True,
                                env=environment, cwd=self.folder)
        return result.returncode, result.stdout + result.stderr

    def test_good_views_pass(self):
        status, output = self.read_back()
        self.assertEqual(status, 0, output)
        self.assertIn("views_check vwc_func: PASS", output)

    def test_misspelt_port_fails(self):
        status, output = self.read_back(constraints=CONSTRAINTS.replace("get_ports q]", "get_ports qq]"))
        self.assertEqual(status, 1, output)
        self.assertIn("port 'qq' not found", output)
        self.assertIn("view only: unconstrained endpoint: q", output)
        self.assertIn("views_check vwc_func: FAIL", output)

    def test_sourced_file_fails(self):
        helper = self.write("helper.tcl", "set budget 2.0\n")
        status, output = self.read_back(constraints="source %s\n%s" % (helper, CONSTRAINTS))
        self.assertEqual(status, 1, output)
        self.assertIn("the view runs another file: source", output)

    def test_missing_clock_fails(self):
        status, output = self.read_back(constraints=CONSTRAINTS.replace("-period 10.0", "-period 12.0"))
        self.assertEqual(status, 1, output)
        self.assertIn("source only: clock clk period 10.0000", output)

    def test_missing_pin_fails(self):
        status, output = self.read_back(abstract=ABSTRACT.replace("  PIN q\n  END q\n", ""))
        self.assertEqual(status, 1, output)
        self.assertIn("abstract: no pin for port q", output)

    def test_missing_lane_fails(self):
        status, output = self.read_back(lanes=lane_table(missing=("typ", 7)))
        self.assertEqual(status, 1, output)
        self.assertIn("vwc_lane_skew_vin0.csv has lanes", output)


if __name__ == "__main__":
    unittest.main()
